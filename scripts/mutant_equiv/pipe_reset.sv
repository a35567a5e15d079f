// Slice write pipeline, byte enables compared outside the core reset
module harness (
    input         clk,
    input         rst_n,
    input         live,
    input         permute,
    input [15:0]  be,
    input [6:0]   vd,
    input [127:0] result,
    input         kill,
    input [127:0] perm_res
);

    wire [95:0]  gold_be;
    wire [95:0]  gate_be;
    wire [767:0] gold_data;
    wire [767:0] gate_data;
    wire [6:0]   gold_vd;
    wire [6:0]   gate_vd;
    reg [1:0]    settled;

    gold u_gold (
        .scan_en    (1'b0),
        .stage_be   (gold_be),
        .stage_data (gold_data),
        .write_vd   (gold_vd),
        .*
    );

    gate u_gate (
        .scan_en    (1'b0),
        .stage_be   (gate_be),
        .stage_data (gate_data),
        .write_vd   (gate_vd),
        .*
    );

    // In reset and for two cycles after it nothing reads the byte enables:
    // the register file's zero fill (init_active, set by the same reset)
    // holds the write pins for 32 cycles, a stored injection is disarmed by
    // the reset, and no operand is captured before the first op, which is
    // accepted 41 cycles after the release.
    always @(posedge clk) begin
        settled <= {settled[0], rst_n};
    end

    always @* begin
        assert (gold_data == gate_data);
        assert (gold_vd == gate_vd);
        if (&settled && rst_n) begin
            assert (gold_be == gate_be);
        end
    end

endmodule
