// Reset tree, clock edges and the clock and reset assumptions of the cluster
module cluster_env (
    input        clk,
    input        ring_clk,
    input        rst_n,
    input        ring_rst_n,
    output [4:0] rst_n_tree,
    output [4:0] hs_rst_n_tree,
    output [4:0] ring_rst_n_tree,
    output [4:0] ring_hs_rst_n_tree,
    output       clk_rise,
    output       ring_rise
);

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

    // clock edges
    reg        clk_q;
    reg        ring_q;
    reg        ring_seen;
    reg  [2:0] clk_edges;
    reg  [3:0] ring_edges;

    assign clk_rise = clk && !clk_q;
    assign ring_rise = ring_clk && !ring_q;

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

endmodule
