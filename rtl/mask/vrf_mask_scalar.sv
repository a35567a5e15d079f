// Population count and find-first of a mask, delayed to the scalar slot
module vrf_mask_scalar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        valid,
    input  logic        find_first,
    input  logic [1:0]  ew,
    input  logic [63:0] source,
    output logic [63:0] scl_value
);

    // We register four quarter counts and add them in the next cycle,
    // because a full 64-bit count behind the width limit misses 1.111 ns at
    // SS. The result then waits in a delay line and leaves on scl_value in
    // the cycle before the op's completion.

    localparam int DEPTH = 4;

    logic [63:0]      limit;
    logic [63:0]      active;
    logic [3:0]       byte_count [8];
    logic [4:0]       quarter_count [4];
    logic [7:0]       byte_any;
    logic [2:0]       byte_first [8];
    logic [2:0]       group;
    logic [5:0]       first;
    logic             none;

    logic             partial_valid;
    logic             partial_gclk;
    logic [4:0]       partial_count [4];
    logic [5:0]       partial_first;
    logic             partial_none;
    logic             partial_find_first;
    logic [6:0]       count;
    logic [7:0]       result;

    logic [DEPTH-2:0] stage_valid;
    logic [7:0]       stage [DEPTH];

    // elements 0 to 512/w - 1 only
    always_comb begin
        case (ew)
            2'd0: limit = '1;
            2'd1: limit = 64'h0000_0000_ffff_ffff;
            2'd2: limit = 64'h0000_0000_0000_ffff;
            default: limit = 64'h0000_0000_0000_00ff;
        endcase
    end

    assign active = source & limit;

    // quarter counts
    always_comb begin
        for (int g = 0; g < 8; g++) begin
            byte_count[g] = '0;
            for (int i = 0; i < 8; i++) begin
                byte_count[g] = byte_count[g] + 4'(active[8*g+i]);
            end
        end
        for (int q = 0; q < 4; q++) begin
            quarter_count[q] = 5'(byte_count[2*q]) + 5'(byte_count[2*q+1]);
        end
    end

    // lowest set bit, by byte and then within the byte
    always_comb begin
        for (int g = 0; g < 8; g++) begin
            byte_any[g] = |active[8*g +: 8];
            byte_first[g] = '0;
            for (int i = 7; i >= 0; i--) begin
                if (active[8*g+i]) begin
                    byte_first[g] = 3'(i);
                end
            end
        end
        group = '0;
        for (int g = 7; g >= 0; g--) begin
            if (byte_any[g]) begin
                group = 3'(g);
            end
        end
        first = {group, byte_first[group]};
        none = ~|byte_any;
    end

    vrf_cg u_partial_cg (
        .clk     (clk),
        .en      (valid),
        .scan_en (scan_en),
        .gclk    (partial_gclk)
    );

    always_ff @(posedge partial_gclk) begin
        for (int q = 0; q < 4; q++) begin
            partial_count[q] <= quarter_count[q];
        end
        partial_first <= first;
        partial_none <= none;
        partial_find_first <= find_first;
    end

    // Bit 7 stands for scl_value[63:7], which is all ones only for MFF with
    // no bit set.
    assign count = (7'(partial_count[0]) + 7'(partial_count[1])) + (7'(partial_count[2]) + 7'(partial_count[3]));

    always_comb begin
        if (!partial_find_first) begin
            result = {1'b0, count};
        end else if (partial_none) begin
            result = '1;
        end else begin
            result = {2'b00, partial_first};
        end
    end

    // delay line
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            stage_valid <= '0;
        end else begin
            partial_valid <= valid;
            stage_valid <= {stage_valid[DEPTH-3:0], partial_valid};
        end
    end

    for (genvar s = 0; s < DEPTH; s++) begin : g_stage
        logic       load;
        logic       gclk;
        logic [7:0] value;

        if (s == 0) begin : g_first
            assign load = partial_valid;
        end else begin : g_later
            assign load = stage_valid[s-1];
        end

        vrf_cg u_cg (
            .clk     (clk),
            .en      (load),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        if (s == 0) begin : g_sum
            always_ff @(posedge gclk) begin
                value <= result;
            end
        end else begin : g_shift
            always_ff @(posedge gclk) begin
                value <= stage[s-1];
            end
        end

        assign stage[s] = value;
    end

    assign scl_value = {{56{stage[DEPTH-1][7]}}, stage[DEPTH-1]};

endmodule
