// Mask's control crossing beside another node's
module harness (
    input        clk,
    input        ring_clk,
    input        hs_rst_n,
    input        rst_n,
    input [15:0] mask_word,
    input [15:0] other_word
);

    wire [15:0] gold_data;
    wire [15:0] gate_data;
    wire [15:0] other_data;
    wire        gold_loaded;
    wire        gate_loaded;
    wire        other_loaded;

    gold u_gold (
        .src_clk    (ring_clk),
        .src_rst_n  (hs_rst_n),
        .src_data   (mask_word),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n),
        .dst_data   (gold_data),
        .dst_loaded (gold_loaded)
    );

    gate u_gate (
        .src_clk    (ring_clk),
        .src_rst_n  (hs_rst_n),
        .src_data   (mask_word),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n),
        .dst_data   (gate_data),
        .dst_loaded (gate_loaded)
    );

    // All six nodes take their clocks and handshake resets through registers
    // of equal depth from the same synchronizers in vrf_rst, so their control
    // crossings run in step, and this one stands for the other five.
    other u_other (
        .src_clk    (ring_clk),
        .src_rst_n  (hs_rst_n),
        .src_data   (other_word),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n),
        .dst_data   (other_data),
        .dst_loaded (other_loaded)
    );

    // the top ANDs the six loaded flags for iss_ready
    always @* begin
        assert (gold_data == gate_data);
        assert ((gold_loaded && other_loaded) == (gate_loaded && other_loaded));
    end

endmodule
