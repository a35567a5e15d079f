// Two-flop synchronizer, no reset
module vrf_sync (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic meta;
    logic stable;

    // There is no reset, to avoid disturbing a crossing in flight when one
    // domain alone is reset.
    always_ff @(posedge clk) begin
        meta <= d;
        stable <= meta;
    end

    assign q = stable;

endmodule
