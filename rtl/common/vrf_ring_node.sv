// One node of the configuration ring. A 4-bit stage register passes every
// nibble; a packet addressed to this node reads or writes its control or
// status register. The control register lives on ring_clk and its copy on
// clk; the status value is counted on clk and copied to ring_clk.
module vrf_ring_node #(
    parameter logic [14:0] CTRL_BITS = 15'h7fff
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_hs_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hs_rst_n,
    input  logic [2:0]  node_id,
    input  logic [3:0]  ring_in,
    output logic [3:0]  ring_out,
    output logic [15:0] ctrl,
    output logic        ctrl_loaded,
    input  logic [15:0] stat
);

    localparam logic [2:0] POS_IDLE = 3'd0;
    localparam logic [2:0] POS_CMD = 3'd1;
    localparam logic [2:0] POS_LAST = 3'd7;

    logic [2:0]  pos;
    logic        hit;
    logic        write;
    logic        status;
    logic [17:0] shift;
    logic [15:0] ctrl_ring;
    logic [15:0] stat_ring;
    logic [3:0]  nibble;
    logic [15:0] ctrl_next;
    // verilator lint_off UNUSEDSIGNAL
    logic        stat_loaded;
    // verilator lint_on UNUSEDSIGNAL

    // Packet position and addressing. Only a first nibble has bit 3 set, so
    // a node that leaves reset in the middle of a packet never takes one of
    // its data nibbles for a start.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pos <= POS_IDLE;
            hit <= 1'b0;
            write <= 1'b0;
            status <= 1'b0;
        end else if (ring_in[3]) begin
            pos <= POS_CMD;
            hit <= ring_in[2:0] == node_id;
        end else if (pos == POS_CMD) begin
            pos <= pos + 3'd1;
            write <= ring_in[0];
            status <= ring_in[1];
        end else if (pos == POS_LAST) begin
            pos <= POS_IDLE;
            hit <= 1'b0;
        end else if (pos != POS_IDLE) begin
            pos <= pos + 3'd1;
        end
    end

    // Read data is taken as a snapshot when the command nibble passes, so a
    // status copy that changes during the packet is never torn. A write
    // collects its three-bit pieces in the same register.
    always_ff @(posedge ring_clk) begin
        if (pos == POS_CMD) begin
            shift <= {2'b00, ring_in[1] ? stat_ring : ctrl_ring};
        end else if (pos != POS_IDLE) begin
            shift <= {ring_in[2:0], shift[17:3]};
        end
    end

    // outgoing nibble
    always_comb begin
        nibble = ring_in;
        if (ring_in[3]) begin
            nibble = ring_in;
        end else if (hit && pos == POS_CMD) begin
            nibble = ring_in | 4'b0100;
        end else if (hit && !write && pos != POS_IDLE) begin
            nibble = {1'b0, shift[2:0]};
        end
    end

    always_ff @(posedge ring_clk) begin
        ring_out <= nibble;
    end

    // control register, bit 15 toggles on every write
    assign ctrl_next = {~ctrl_ring[15], shift[17:3] & CTRL_BITS};

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ctrl_ring <= '0;
        end else if (hit && write && !status && pos == POS_LAST && !ring_in[3]) begin
            ctrl_ring <= ctrl_next;
        end
    end

    // crossings
    vrf_cdc_word #(
        .W (16)
    ) u_ctrl_cdc (
        .src_clk    (ring_clk),
        .src_rst_n  (ring_hs_rst_n),
        .src_data   (ctrl_ring),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n),
        .dst_data   (ctrl),
        .dst_loaded (ctrl_loaded)
    );

    vrf_cdc_word #(
        .W (16)
    ) u_stat_cdc (
        .src_clk    (clk),
        .src_rst_n  (hs_rst_n),
        .src_data   (stat),
        .dst_clk    (ring_clk),
        .dst_rst_n  (ring_rst_n),
        .dst_data   (stat_ring),
        .dst_loaded (stat_loaded)
    );

endmodule
