// Mask partition, ring_out compared once the mask write count settles
module harness (
    input        clk,
    input        ring_clk,
    input        rst_n,
    input        ring_rst_n,
    input [3:0]  ring_in,
    input        mk_valid,
    input [5:0]  mk_op,
    input [1:0]  mk_ew,
    input        mk_masked,
    input [5:0]  mk_src1,
    input [5:0]  mk_src2,
    input [5:0]  mk_dst,
    input [63:0] cmp_in,
    input        kill
);

    // reset tree and clocks, pins to the mask partition's first stage
    wire [4:0] rst_n_tree;
    wire [4:0] hs_rst_n_tree;
    wire [4:0] ring_rst_n_tree;
    wire [4:0] ring_hs_rst_n_tree;
    wire       ring_rise;

    cluster_env u_env (.clk_rise (), .*);

    wire [3:0]  gold_ring_out;
    wire [3:0]  gate_ring_out;
    wire        gold_loaded;
    wire        gate_loaded;

    // The op and ring inputs reach both copies by name.
    gold u_gold (
        .rst_n         (rst_n_tree[4]),
        .hs_rst_n      (hs_rst_n_tree[4]),
        .ring_rst_n    (ring_rst_n_tree[4]),
        .ring_hs_rst_n (ring_hs_rst_n_tree[4]),
        .ring_out      (gold_ring_out),
        .ring_loaded   (gold_loaded),
        .scan_en       (1'b0),
        .scan_in       (7'd0),
        .scan_out      (),
        .be            (),
        .scl_value     (),
        .*
    );

    gate u_gate (
        .rst_n         (rst_n_tree[4]),
        .hs_rst_n      (hs_rst_n_tree[4]),
        .ring_rst_n    (ring_rst_n_tree[4]),
        .ring_hs_rst_n (ring_hs_rst_n_tree[4]),
        .ring_out      (gate_ring_out),
        .ring_loaded   (gate_loaded),
        .scan_en       (1'b0),
        .scan_in       (7'd0),
        .scan_out      (),
        .be            (),
        .scl_value     (),
        .*
    );

    // The count moves only with a mask write, four cycles behind an op on
    // mk_valid. A status read takes the ring copy as its command nibble
    // passes and sends it over the next seven ring cycles, and the copy
    // follows the count within eight, so ring_out is compared sixteen ring
    // edges after the last op or reset.
    reg  [4:0] still;
    wire       quiet = !mk_valid && rst_n && ring_rst_n;

    always @($global_clock) begin
        if (!quiet) begin
            still <= 5'd0;
        end else if (ring_rise && still != 5'd31) begin
            still <= still + 5'd1;
        end
    end

    // The patch reaches only the status crossing, whose copy leaves the
    // partition through ring_out alone.
    always @* begin
        assert (gold_loaded == gate_loaded);
        if (still >= 5'd16 && quiet) begin
            assert (gold_ring_out == gate_ring_out);
        end
    end

endmodule
