// Status crossing of a ring node, copies compared once the count settles
module harness (
    input        clk,
    input        ring_clk,
    input        rst_n,
    input        ring_rst_n,
    input [15:0] count
);

    // reset tree and clocks of the mask partition, pins to second stage
    wire [4:0] rst_n_tree;
    wire [4:0] hs_rst_n_tree;
    wire [4:0] ring_rst_n_tree;
    wire [4:0] ring_hs_rst_n_tree;
    wire       ring_rise;
    reg        hs_rst_n_q;
    reg        ring_rst_n_q;

    cluster_env u_env (.clk_rise (), .*);

    always @(posedge clk) begin
        hs_rst_n_q <= hs_rst_n_tree[4];
    end

    always @(posedge ring_clk) begin
        ring_rst_n_q <= ring_rst_n_tree[4];
    end

    wire [15:0] gold_copy;
    wire [15:0] gate_copy;
    wire        gold_loaded;
    wire        gate_loaded;

    gold u_gold (
        .src_clk    (clk),
        .src_rst_n  (hs_rst_n_q),
        .src_data   (count),
        .dst_clk    (ring_clk),
        .dst_rst_n  (ring_rst_n_q),
        .dst_data   (gold_copy),
        .dst_loaded (gold_loaded)
    );

    gate u_gate (
        .src_clk    (clk),
        .src_rst_n  (hs_rst_n_q),
        .src_data   (count),
        .dst_clk    (ring_clk),
        .dst_rst_n  (ring_rst_n_q),
        .dst_data   (gate_copy),
        .dst_loaded (gate_loaded)
    );

    // The ring copy follows the count within eight ring cycles, and a status
    // read takes the copy as its command nibble passes, so the copies are
    // compared once the count and the resets have been still that long.
    reg [15:0] count_q;
    reg [3:0]  still;
    wire       quiet = count == count_q && hs_rst_n_q && ring_rst_n_q;

    always @($global_clock) begin
        count_q <= count;
        if (!quiet) begin
            still <= 4'd0;
        end else if (ring_rise && still != 4'd15) begin
            still <= still + 4'd1;
        end
    end

    always @* begin
        if (still >= 4'd8 && quiet) begin
            assert (gold_copy == gate_copy);
        end
    end

endmodule
