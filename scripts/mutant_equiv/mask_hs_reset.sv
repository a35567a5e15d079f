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

    // reset tree, pins to the mask partition's first stage
    wire [4:0] rst_n_tree;
    wire [4:0] hs_rst_n_tree;
    wire [4:0] ring_rst_n_tree;
    wire [4:0] ring_hs_rst_n_tree;

    vrf_rst u_rst (
        .clk                (clk),
        .ring_clk           (ring_clk),
        .rst_n              (rst_n),
        .ring_rst_n         (ring_rst_n),
        .rst_n_tree         (rst_n_tree),
        .hs_rst_n_tree      (hs_rst_n_tree),
        .ring_rst_n_tree    (ring_rst_n_tree),
        .ring_hs_rst_n_tree (ring_hs_rst_n_tree),
        .top_rst_early_n    (),
        .top_rst_n          (),
        .top_hs_rst_n       (),
        .top_ring_rst_n     (),
        .top_ring_hs_rst_n  ()
    );

    wire [3:0]  gold_ring_out;
    wire [3:0]  gate_ring_out;
    wire        gold_loaded;
    wire        gate_loaded;
    wire [63:0] gold_be;
    wire [63:0] gate_be;
    wire [63:0] gold_scl;
    wire [63:0] gate_scl;

    gold u_gold (
        .clk           (clk),
        .rst_n         (rst_n_tree[4]),
        .hs_rst_n      (hs_rst_n_tree[4]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n_tree[4]),
        .ring_hs_rst_n (ring_hs_rst_n_tree[4]),
        .ring_in       (ring_in),
        .ring_out      (gold_ring_out),
        .ring_loaded   (gold_loaded),
        .scan_en       (1'b0),
        .scan_in       (7'd0),
        .scan_out      (),
        .mk_valid      (mk_valid),
        .mk_op         (mk_op),
        .mk_ew         (mk_ew),
        .mk_masked     (mk_masked),
        .mk_src1       (mk_src1),
        .mk_src2       (mk_src2),
        .mk_dst        (mk_dst),
        .cmp_in        (cmp_in),
        .kill          (kill),
        .be            (gold_be),
        .scl_value     (gold_scl)
    );

    gate u_gate (
        .clk           (clk),
        .rst_n         (rst_n_tree[4]),
        .hs_rst_n      (hs_rst_n_tree[4]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n_tree[4]),
        .ring_hs_rst_n (ring_hs_rst_n_tree[4]),
        .ring_in       (ring_in),
        .ring_out      (gate_ring_out),
        .ring_loaded   (gate_loaded),
        .scan_en       (1'b0),
        .scan_in       (7'd0),
        .scan_out      (),
        .mk_valid      (mk_valid),
        .mk_op         (mk_op),
        .mk_ew         (mk_ew),
        .mk_masked     (mk_masked),
        .mk_src1       (mk_src1),
        .mk_src2       (mk_src2),
        .mk_dst        (mk_dst),
        .cmp_in        (cmp_in),
        .kill          (kill),
        .be            (gate_be),
        .scl_value     (gate_scl)
    );

    // clock edges and ratio
    reg        clk_q;
    reg        ring_q;
    reg        ring_seen;
    reg  [2:0] clk_edges;
    reg  [3:0] ring_edges;
    reg  [3:0] core_apart;
    reg  [3:0] ring_apart;
    wire       clk_rise = clk && !clk_q;
    wire       ring_rise = ring_clk && !ring_q;

    always @($global_clock) begin
        clk_q <= clk;
        ring_q <= ring_clk;
        if (ring_rise) begin
            ring_seen <= 1'b1;
            clk_edges <= 3'd0;
        end else if (clk_rise && clk_edges != 3'd7) begin
            clk_edges <= clk_edges + 3'd1;
        end
        if (ring_rise && ring_edges != 4'd15) begin
            ring_edges <= ring_edges + 4'd1;
        end
        if (!ring_rst_n) begin
            core_apart <= 4'd0;
        end else if (ring_rise && core_apart != 4'd15) begin
            core_apart <= core_apart + 4'd1;
        end
        if (!rst_n) begin
            ring_apart <= 4'd0;
        end else if (ring_rise && ring_apart != 4'd15) begin
            ring_apart <= ring_apart + 4'd1;
        end
    end

    // clock ratio and reset protocol, as for the status crossing alone
    always @* begin
        assume (clk_edges <= 3'd5);
        if (ring_seen && ring_rise) begin
            assume (clk_edges >= 3'd4);
        end
        if (ring_edges < 4'd8) begin
            assume (!rst_n && !ring_rst_n);
        end else begin
            assume (rst_n || core_apart >= 4'd8);
            assume (ring_rst_n || ring_apart >= 4'd8);
        end
    end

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
