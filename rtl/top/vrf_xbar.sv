// Permute crossbar. The operands of a permute are registered in its EX
// cycle, one 16:1 select of 32-bit elements runs in KL and the result is
// registered for the slices. For 64-bit elements the select moves pairs: both
// halves of result element j follow the index in the low half, and the low
// index bit comes from the half's own position.
module vrf_xbar (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         load,
    input  logic         wide,
    input  logic         send,
    input  logic [511:0] perm_data,
    input  logic [63:0]  perm_idx,
    output logic [511:0] perm_res
);

    logic        load_clk;
    logic        send_clk;
    logic [31:0] element [16];
    logic [3:0]  index [16];
    logic        wide_q;
    logic [3:0]  select [16];
    logic [15:0] pick [16];
    logic [31:0] result [16];

    // input registers, loaded in EX of a permute
    vrf_cg u_load_cg (
        .clk     (clk),
        .en      (load),
        .scan_en (scan_en),
        .gclk    (load_clk)
    );

    always_ff @(posedge load_clk) begin
        for (int e = 0; e < 16; e++) begin
            element[e] <= perm_data[32*e +: 32];
            index[e] <= perm_idx[4*e +: 4];
        end
        wide_q <= wide;
    end

    // Select in KL. Written as a one-hot AND-OR, it synthesizes to about half
    // the cells of an indexed mux.
    always_comb begin
        for (int e = 0; e < 16; e++) begin
            select[e] = wide_q ? {index[e & ~1][2:0], 1'(e % 2)} : index[e];
            result[e] = '0;
            for (int i = 0; i < 16; i++) begin
                pick[e][i] = select[e] == 4'(i);
                result[e] |= {32{pick[e][i]}} & element[i];
            end
        end
    end

    // output registers, loaded in KL of a permute
    vrf_cg u_send_cg (
        .clk     (clk),
        .en      (send),
        .scan_en (scan_en),
        .gclk    (send_clk)
    );

    always_ff @(posedge send_clk) begin
        for (int e = 0; e < 16; e++) begin
            perm_res[32*e +: 32] <= result[e];
        end
    end

endmodule
