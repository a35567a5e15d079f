// Simulation model of the kit's integrated clock gate, for the project's own
// simulations: the enable is latched while CLK is low.
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
