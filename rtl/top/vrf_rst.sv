// Reset synchronizers and the first stage of the reset tree. Each reset is
// synchronized on its own clock and registered once per destination (index
// 0 to 3 for the slices, 4 for the mask partition, and the top), and every
// destination registers it once more. The handshake resets are asserted only
// while both resets are, so a lone reset of one domain never cuts a crossing
// in flight.
module vrf_rst (
    input  logic       clk,
    input  logic       ring_clk,
    input  logic       rst_n,
    input  logic       ring_rst_n,
    output logic [4:0] rst_n_tree,
    output logic [4:0] hs_rst_n_tree,
    output logic [4:0] ring_rst_n_tree,
    output logic [4:0] ring_hs_rst_n_tree,
    output logic       top_rst_early_n,
    output logic       top_rst_n,
    output logic       top_hs_rst_n,
    output logic       top_ring_rst_n,
    output logic       top_ring_hs_rst_n
);

    logic core_sync;
    logic ring_sync;
    logic ring_on_core;
    logic core_on_ring;
    logic core_hs;
    logic ring_hs;
    logic top_hs_early_n;
    logic top_ring_early_n;
    logic top_ring_hs_early_n;
    logic [5:1] ring_late;
    logic [5:0] ring_ready;
    logic [4:0] ring_release;

    // synchronizers
    vrf_sync u_core_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_sync)
    );

    vrf_sync u_ring_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_sync)
    );

    vrf_sync u_ring_on_core (
        .clk (clk),
        .d   (ring_sync),
        .q   (ring_on_core)
    );

    vrf_sync u_core_on_ring (
        .clk (ring_clk),
        .d   (core_sync),
        .q   (core_on_ring)
    );

    assign core_hs = core_sync || ring_on_core;
    assign ring_hs = ring_sync || core_on_ring;

    // Ring reset release, staggered along the ring. Each node leaves reset
    // when the first nibble that entered ring_in after the release reaches
    // it, so a packet that started earlier passes every node unserved. A node
    // p places after node 0 is released p ring cycles after it, while
    // assertion reaches every node at once.
    always_ff @(posedge ring_clk) begin
        ring_late <= {ring_late[4:1], ring_sync};
    end

    assign ring_ready[0] = ring_sync;

    for (genvar p = 1; p <= 5; p++) begin : g_release
        assign ring_ready[p] = ring_ready[p-1] && ring_late[p];
    end

    // slices 0 to 3 sit 2, 3, 5 and 4 places after node 0, the mask partition 1
    assign ring_release = {ring_ready[1], ring_ready[4], ring_ready[5], ring_ready[3], ring_ready[2]};

    // First stage, one register per destination. Keep stops synthesis from
    // merging the copies, which are placed near their destinations.
    for (genvar d = 0; d < 5; d++) begin : g_tree
        (* keep *)
        always_ff @(posedge clk) begin
            rst_n_tree[d] <= core_sync;
            hs_rst_n_tree[d] <= core_hs;
        end

        (* keep *)
        always_ff @(posedge ring_clk) begin
            ring_rst_n_tree[d] <= ring_release[d];
            ring_hs_rst_n_tree[d] <= ring_hs;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        top_rst_early_n <= core_sync;
        top_hs_early_n <= core_hs;
    end

    (* keep *)
    always_ff @(posedge ring_clk) begin
        top_ring_early_n <= ring_sync;
        top_ring_hs_early_n <= ring_hs;
    end

    // second stage of the top's own logic
    always_ff @(posedge clk) begin
        top_rst_n <= top_rst_early_n;
        top_hs_rst_n <= top_hs_early_n;
    end

    always_ff @(posedge ring_clk) begin
        top_ring_rst_n <= top_ring_early_n;
        top_ring_hs_rst_n <= top_ring_hs_early_n;
    end

endmodule
