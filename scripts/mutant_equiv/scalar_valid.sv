// MPOP and MFF delay line, read where the top reads it
module harness (
    input        clk,
    input        rst_n,
    input        scalar_op,
    input        find_first,
    input [1:0]  ew,
    input [63:0] source
);

    reg        valid;
    reg  [4:0] due;
    wire [63:0] gold_value;
    wire [63:0] gate_value;

    // scalar_valid of vrf_mask
    always @(posedge clk) begin
        valid <= rst_n ? scalar_op : 1'b0;
    end

    gold u_gold (
        .scan_en   (1'b0),
        .scl_value (gold_value),
        .*
    );

    gate u_gate (
        .scan_en   (1'b0),
        .scl_value (gate_value),
        .*
    );

    // The top takes scl_value into scl_data only at a scalar op's completion,
    // five edges after the edge that takes the op's valid here, and drops the
    // ops in flight at a core reset. The mask partition and the top get that
    // reset through equal register depths, so one rst_n serves both.
    always @(posedge clk) begin
        due <= rst_n ? {due[3:0], valid} : 5'd0;
    end

    always @* begin
        if (rst_n && due[4]) begin
            assert (gold_value == gate_value);
        end
    end

endmodule
