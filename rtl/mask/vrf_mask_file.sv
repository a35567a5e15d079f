// Mask register file with two forwarded read ports
module vrf_mask_file #(
    parameter int MASK_REGS = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_en,
    input  logic [5:0]  write_tag,
    input  logic [63:0] write_data,
    input  logic [5:0]  read_tag_a,
    output logic [63:0] read_data_a,
    input  logic [5:0]  read_tag_b,
    output logic [63:0] read_data_b
);

    // write_en is low for a tag at or above MASK_REGS, so such a write is
    // dropped and never forwarded.

    logic [MASK_REGS-1:0][63:0] word;
    logic [63:0]                load_data;
    logic [63:0]                stored_a;
    logic [63:0]                stored_b;
    logic                       hit_a;
    logic                       hit_b;

    assign load_data = rst_n ? write_data : '0;

    // registers, one clock gate each
    for (genvar r = 0; r < MASK_REGS; r++) begin : g_word
        logic        load;
        logic        gclk;
        logic [63:0] value;

        assign load = !rst_n || (write_en && write_tag == 6'(r));

        vrf_cg u_cg (
            .clk     (clk),
            .en      (load),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            value <= load_data;
        end

        assign word[r] = value;
    end

    // read ports, zero for a tag with no register
    always_comb begin
        stored_a = '0;
        stored_b = '0;
        for (int r = 0; r < MASK_REGS; r++) begin
            stored_a = stored_a | (word[r] & {64{read_tag_a == 6'(r)}});
            stored_b = stored_b | (word[r] & {64{read_tag_b == 6'(r)}});
        end
    end

    // forward the word written in this cycle
    assign hit_a = write_en && write_tag == read_tag_a;
    assign hit_b = write_en && write_tag == read_tag_b;
    assign read_data_a = hit_a ? write_data : stored_a;
    assign read_data_b = hit_b ? write_data : stored_b;

endmodule
