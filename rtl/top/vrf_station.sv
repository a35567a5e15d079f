// One station of the load-return bus. The valid bit is registered in every
// cycle and the rest of the word only with a valid word, so the rest holds
// the last valid word. There is no reset, so words pass through a reset.
module vrf_station (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [511:0] data_in,
    input  logic [63:0]  side_in,
    output logic [511:0] data_out,
    output logic [63:0]  side_out
);

    logic         gclk;
    logic         valid;
    logic [574:0] word;

    always_ff @(posedge clk) begin
        valid <= side_in[0];
    end

    vrf_cg u_cg (
        .clk     (clk),
        .en      (side_in[0]),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        word <= {side_in[63:1], data_in};
    end

    assign data_out = word[511:0];
    assign side_out = {word[574:512], valid};

endmodule
