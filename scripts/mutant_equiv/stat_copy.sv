// Status crossing of a ring node, copies compared once the count settles
module harness (
    input        clk,
    input        ring_clk,
    input        rst_n,
    input        ring_rst_n,
    input [15:0] count
);

    // reset tree of the mask partition, pins to second stage
    wire [4:0] rst_n_tree;
    wire [4:0] hs_rst_n_tree;
    wire [4:0] ring_rst_n_tree;
    wire [4:0] ring_hs_rst_n_tree;
    reg        hs_rst_n_q;
    reg        ring_rst_n_q;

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

    // clock edges and ratio
    reg        clk_q;
    reg        ring_q;
    reg        ring_seen;
    reg  [2:0] clk_edges;
    reg  [3:0] ring_edges;
    wire       clk_rise = clk && !clk_q;
    wire       ring_rise = ring_clk && !ring_q;

    // ring edges since the other reset was last asserted
    reg  [3:0] core_apart;
    reg  [3:0] ring_apart;

    always @($global_clock) begin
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
    end

    // The clocks are asynchronous at 900 and 200 MHz, so four or five clk
    // edges fall in every ring period. At power-up both resets are asserted
    // together for eight ring cycles, and after that each is asserted alone,
    // which we take as eight ring cycles or more after the other one.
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
