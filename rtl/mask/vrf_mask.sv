// The mask partition keeps the mask registers in flops and computes compare
// masks, mask logic, MPOP, MFF and the byte enables of predicated ops. An op
// reads its masks in RA, where a word written in the same cycle is
// forwarded, and a compare or mask logic op writes its result at the end of
// MW unless it is killed. We send byte enables at the end of RA and the
// scalar result at the end of L+6.
module vrf_mask #(
    parameter int MASK_REGS = 40
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hs_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_hs_rst_n,
    input  logic [3:0]  ring_in,
    output logic [3:0]  ring_out,
    output logic        ring_loaded,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [6:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [6:0]  scan_out,
    input  logic        mk_valid,
    input  logic [5:0]  mk_op,
    input  logic [1:0]  mk_ew,
    input  logic        mk_masked,
    input  logic [5:0]  mk_src1,
    input  logic [5:0]  mk_src2,
    input  logic [5:0]  mk_dst,
    input  logic [63:0] cmp_in,
    input  logic        kill,
    output logic [63:0] be,
    output logic [63:0] scl_value
);

    localparam logic [5:0] OP_CMP = 6'h18;
    localparam logic [5:0] OP_MAND = 6'h28;
    localparam logic [5:0] OP_MPOP = 6'h30;

    logic        rst_n_q;
    logic        hs_rst_n_q;
    logic        ring_rst_n_q;
    logic        ring_hs_rst_n_q;

    logic        is_compare;
    logic        is_logic;
    logic        is_scalar;
    logic        in_range;
    logic        predicated;
    logic [63:0] source_a;
    logic [63:0] source_b;
    logic [63:0] logic_result;

    logic [4:1]  write_valid;
    logic [3:1]  write_compare;
    logic [1:0]  write_width [1:4];
    logic [5:0]  write_tag [1:4];
    logic        scalar_valid;
    logic        scalar_first;
    logic [1:0]  scalar_width;

    logic [4:1]  stage_load;
    logic [63:0] stage_next [1:4];
    logic [63:0] stage_data [1:4];

    logic [63:0] write_data;
    logic        write_en;
    logic [15:0] write_count;

    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] ctrl;
    // verilator lint_on UNUSEDSIGNAL

    // second stage of the reset tree
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
        hs_rst_n_q <= hs_rst_n;
    end

    always_ff @(posedge ring_clk) begin
        ring_rst_n_q <= ring_rst_n;
        ring_hs_rst_n_q <= ring_hs_rst_n;
    end

    // decode in RA
    assign is_compare = mk_op[5:3] == OP_CMP[5:3] && mk_op[2:1] != 2'b11;
    assign is_logic = mk_op[5:2] == OP_MAND[5:2];
    assign is_scalar = mk_op[5:1] == OP_MPOP[5:1];
    assign in_range = 32'(mk_dst) < MASK_REGS;

    // register file
    vrf_mask_file #(
        .MASK_REGS (MASK_REGS)
    ) u_file (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .write_en    (write_en),
        .write_tag   (write_tag[4]),
        .write_data  (write_data),
        .read_tag_a  (mk_src1),
        .read_data_a (source_a),
        .read_tag_b  (mk_src2),
        .read_data_b (source_b)
    );

    // byte enables
    assign predicated = mk_masked && !ctrl[0];

    vrf_mask_byte_enable u_be (
        .clk        (clk),
        .scan_en    (scan_en),
        .valid      (mk_valid),
        .predicated (predicated),
        .ew         (mk_ew),
        .predicate  (source_a),
        .be         (be)
    );

    // mask logic
    always_comb begin
        case (mk_op[1:0])
            2'd0: logic_result = source_a & source_b;
            2'd1: logic_result = source_a | source_b;
            2'd2: logic_result = source_a ^ source_b;
            default: logic_result = source_a & ~source_b;
        endcase
    end

    // control pipeline, RA to MW
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            write_valid <= '0;
            scalar_valid <= 1'b0;
        end else begin
            write_valid <= {write_valid[3:1], mk_valid && (is_compare || is_logic) && in_range};
            scalar_valid <= mk_valid && is_scalar;
        end
    end

    // Mask logic results use width 0, which makes compaction a plain copy.
    always_ff @(posedge clk) begin
        write_compare <= {write_compare[2:1], is_compare};
        write_width[1] <= is_compare ? mk_ew : 2'd0;
        write_tag[1] <= mk_dst;
        for (int s = 2; s <= 4; s++) begin
            write_width[s] <= write_width[s-1];
            write_tag[s] <= write_tag[s-1];
        end
        scalar_first <= mk_op[0];
        scalar_width <= mk_ew;
    end

    // Data pipeline. Stage 1 holds the logic result or the MPOP/MFF source,
    // and stage 4 takes either the logic result or the raw compare bits.
    assign stage_load[1] = mk_valid && (is_logic || is_scalar);
    assign stage_next[1] = is_logic ? logic_result : source_a;
    assign stage_load[2] = write_valid[1] && !write_compare[1];
    assign stage_next[2] = stage_data[1];
    assign stage_load[3] = write_valid[2] && !write_compare[2];
    assign stage_next[3] = stage_data[2];
    assign stage_load[4] = write_valid[3];
    assign stage_next[4] = write_compare[3] ? cmp_in : stage_data[3];

    for (genvar s = 1; s <= 4; s++) begin : g_stage
        logic        gclk;
        logic [63:0] value;

        vrf_cg u_cg (
            .clk     (clk),
            .en      (stage_load[s]),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            value <= stage_next[s];
        end

        assign stage_data[s] = value;
    end

    // write in MW
    vrf_mask_compact u_compact (
        .ew   (write_width[4]),
        .bits (stage_data[4]),
        .mask (write_data)
    );

    assign write_en = write_valid[4] && !kill;

    // MPOP and MFF
    vrf_mask_scalar u_scalar (
        .clk        (clk),
        .rst_n      (rst_n_q),
        .scan_en    (scan_en),
        .valid      (scalar_valid),
        .find_first (scalar_first),
        .ew         (scalar_width),
        .source     (stage_data[1]),
        .scl_value  (scl_value)
    );

    // status, saturating count of mask writes
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            write_count <= '0;
        end else if (write_en && write_count != 16'hffff) begin
            write_count <= write_count + 16'd1;
        end
    end

    // ring node 1, control bit 0 turns predication off
    vrf_ring_node #(
        .CTRL_BITS (15'h0001)
    ) u_ring (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n_q),
        .ring_hs_rst_n (ring_hs_rst_n_q),
        .clk           (clk),
        .rst_n         (rst_n_q),
        .hs_rst_n      (hs_rst_n_q),
        .node_id       (3'd1),
        .ring_in       (ring_in),
        .ring_out      (ring_out),
        .ctrl          (ctrl),
        .ctrl_loaded   (ring_loaded),
        .stat          (write_count)
    );

    assign scan_out = '0;

endmodule
