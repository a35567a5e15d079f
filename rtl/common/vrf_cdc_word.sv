// Carries a word from one clock domain to another with a toggle handshake.
// The source holds the word in a register and toggles a request; the
// destination synchronizes the request, captures the word and returns the
// toggle as an acknowledge. A new transfer starts as soon as the acknowledge
// is back, so the copy follows the source word continuously and is loaded
// again after a reset of either side without depending on history.
module vrf_cdc_word #(
    parameter int W = 16
) (
    input  logic         src_clk,
    input  logic         src_rst_n,
    input  logic [W-1:0] src_data,
    input  logic         dst_clk,
    input  logic         dst_rst_n,
    output logic [W-1:0] dst_data,
    output logic         dst_loaded
);

    logic         req;
    logic [W-1:0] hold;
    logic         ack;
    logic         ack_sync;
    logic         req_sync;
    logic         seen;

    // source side
    vrf_sync u_ack_sync (
        .clk (src_clk),
        .d   (ack),
        .q   (ack_sync)
    );

    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            req <= 1'b0;
            hold <= '0;
        end else if (req == ack_sync) begin
            req <= ~req;
            hold <= src_data;
        end
    end

    // destination side
    vrf_sync u_req_sync (
        .clk (dst_clk),
        .d   (req),
        .q   (req_sync)
    );

    // In reset the destination follows the request without capturing, so a
    // transfer in flight completes and no false edge appears at release.
    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            seen <= req_sync;
            dst_data <= '0;
            dst_loaded <= 1'b0;
        end else if (req_sync != seen) begin
            seen <= req_sync;
            dst_data <= hold;
            dst_loaded <= 1'b1;
        end
    end

    assign ack = seen;

endmodule
