// Lane slice: bytes 16s to 16s+15 of every vector register, with the
// operand slots, the ALU, the write pipeline, the load buffer and ring node
// 2+s. The slice follows the scheduler's commands cycle by cycle and takes
// no decision of its own. Operand slots capture in RD, the op executes in EX
// and its result moves through S1 to S6, of which S5 writes the macros.
module vrf_slice (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hs_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_hs_rst_n,
    input  logic [3:0]   ring_in,
    output logic [3:0]   ring_out,
    output logic         ring_loaded,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out,
    input  logic [1:0]   slice_id,
    input  logic [3:0]   rd_en,
    input  logic [19:0]  rd_row,
    input  logic [2:0]   opr_cap,
    input  logic [5:0]   opr_bank,
    input  logic [20:0]  opr_hit,
    input  logic         ex_valid,
    input  logic [5:0]   ex_op,
    input  logic [1:0]   ex_ew,
    input  logic [7:0]   ex_imm,
    input  logic [2:0]   ex_use,
    input  logic         ex_wr,
    input  logic [6:0]   ex_vd,
    input  logic [15:0]  be,
    input  logic         kill,
    input  logic [127:0] perm_res,
    input  logic         ld_take,
    input  logic [127:0] ld_data,
    input  logic         ld_wr,
    input  logic [6:0]   ld_vd,
    output logic         perr,
    output logic [15:0]  cmp_bits,
    output logic [127:0] perm_data,
    output logic [15:0]  perm_idx
);

    localparam logic [5:0] OP_VPERM = 6'h20;

    logic                rst_n_q;
    logic                hs_rst_n_q;
    logic                ring_rst_n_q;
    logic                ring_hs_rst_n_q;

    logic                valid_rd;
    logic [5:0]          op_rd;
    logic [1:0]          ew_rd;
    logic [7:0]          imm_rd;
    logic [2:0]          use_rd;
    logic                wr_rd;
    logic [6:0]          vd_rd;
    logic                valid_ex;
    logic                live_ex;
    logic                permute_ex;
    logic [2:0]          use_ex;
    logic [6:0]          vd_ex;
    logic [15:0]         be_ex;

    logic [3:0][127:0]   sram_data;
    logic [3:0][15:0]    sram_parity;
    logic [6:0][15:0]    offset_be;
    logic [6:0][127:0]   offset_data;
    logic [2:0][127:0]   operand;
    logic [2:0]          operand_error;
    logic [127:0]        result;
    logic [6:1][15:0]    stage_be;
    logic [6:1][127:0]   stage_data;
    logic [6:0]          write_vd;

    logic                load_valid;
    logic [6:0]          load_vd;
    logic [127:0]        load_data;

    // verilator lint_off UNUSEDSIGNAL
    logic [15:0]         ctrl;
    // verilator lint_on UNUSEDSIGNAL
    logic                flip_valid;
    logic [1:0]          flip_bank;
    logic [3:0]          flip_byte;
    logic                store_armed;
    logic [3:0]          inject_byte;
    logic [6:0]          inject_tag;
    logic                store_fired;

    logic                perr_next;
    logic [15:0]         error_count;

    // second stage of the reset tree
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
        hs_rst_n_q <= hs_rst_n;
    end

    always_ff @(posedge ring_clk) begin
        ring_rst_n_q <= ring_rst_n;
        ring_hs_rst_n_q <= ring_hs_rst_n;
    end

    // op control, RA to RD to EX
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            valid_rd <= 1'b0;
            valid_ex <= 1'b0;
            live_ex <= 1'b0;
        end else begin
            valid_rd <= ex_valid;
            valid_ex <= valid_rd;
            live_ex <= valid_rd && wr_rd;
        end
    end

    always_ff @(posedge clk) begin
        op_rd <= ex_op;
        ew_rd <= ex_ew;
        imm_rd <= ex_imm;
        use_rd <= ex_use;
        wr_rd <= ex_wr;
        vd_rd <= ex_vd;
        permute_ex <= op_rd == OP_VPERM;
        use_ex <= use_rd;
        vd_ex <= vd_rd;
        be_ex <= be;
    end

    // register file
    vrf_slice_regfile u_regfile (
        .clk          (clk),
        .rst_n        (rst_n_q),
        .rd_en        (rd_en),
        .rd_row       (rd_row),
        .rd_data      (sram_data),
        .rd_parity    (sram_parity),
        .op_be        (stage_be[5]),
        .op_vd        (write_vd),
        .op_data      (stage_data[5]),
        .load_valid   (load_valid),
        .load_vd      (load_vd),
        .load_data    (load_data),
        .inject_armed (store_armed),
        .inject_byte  (inject_byte),
        .inject_tag   (inject_tag),
        .inject_fired (store_fired)
    );

    // operand slots vs1, vs2, vs3
    assign offset_be[0] = be_ex & {16{live_ex}};
    assign offset_be[6:1] = stage_be;
    assign offset_data[0] = result;
    assign offset_data[6:1] = stage_data;

    for (genvar k = 0; k < 3; k++) begin : g_operand
        vrf_slice_operand u_operand (
            .clk         (clk),
            .rst_n       (rst_n_q),
            .scan_en     (scan_en),
            .capture     (opr_cap[k]),
            .bank        (opr_bank[2 * k +: 2]),
            .hit         (opr_hit[7 * k +: 7]),
            .flip_valid  (flip_valid),
            .flip_bank   (flip_bank),
            .flip_byte   (flip_byte),
            .sram_data   (sram_data),
            .sram_parity (sram_parity),
            .offset_be   (offset_be),
            .offset_data (offset_data),
            .value       (operand[k]),
            .error       (operand_error[k])
        );
    end

    // execute
    vrf_slice_alu u_alu (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .valid     (valid_rd),
        .opcode    (op_rd),
        .ew        (ew_rd),
        .immediate (imm_rd),
        .src1      (operand[0]),
        .src2      (operand[1]),
        .src3      (operand[2]),
        .result    (result),
        .cmp_bits  (cmp_bits)
    );

    // write pipeline
    vrf_slice_pipe u_pipe (
        .clk        (clk),
        .rst_n      (rst_n_q),
        .scan_en    (scan_en),
        .live       (live_ex),
        .permute    (permute_ex),
        .be         (offset_be[0]),
        .vd         (vd_ex),
        .result     (result),
        .kill       (kill),
        .perm_res   (perm_res),
        .stage_be   (stage_be),
        .stage_data (stage_data),
        .write_vd   (write_vd)
    );

    // load buffer
    vrf_slice_load u_load (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .take        (ld_take),
        .take_data   (ld_data),
        .write       (ld_wr),
        .write_tag   (ld_vd),
        .write_valid (load_valid),
        .write_vd    (load_vd),
        .write_data  (load_data)
    );

    // permute operands to the crossbar
    assign perm_data = operand[1];

    for (genvar e = 0; e < 4; e++) begin : g_index
        assign perm_idx[4 * e +: 4] = operand[0][32 * e +: 4];
    end

    // parity error of the op in EX
    assign perr_next = valid_ex && |(use_ex & operand_error);

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            perr <= 1'b0;
        end else begin
            perr <= perr_next;
        end
    end

    // status: ops with a parity error, saturating
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            error_count <= '0;
        end else if (perr_next && error_count != 16'hffff) begin
            error_count <= error_count + 16'd1;
        end
    end

    // error injection
    vrf_slice_inject u_inject (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .ctrl_toggle (ctrl[15]),
        .ctrl_mode   (ctrl[1:0]),
        .ctrl_byte   (ctrl[5:2]),
        .ctrl_tag    (ctrl[12:6]),
        .ctrl_loaded (ring_loaded),
        .rd_en       (rd_en),
        .rd_row      (rd_row),
        .store_fired (store_fired),
        .flip_valid  (flip_valid),
        .flip_bank   (flip_bank),
        .flip_byte   (flip_byte),
        .store_armed (store_armed),
        .inject_byte (inject_byte),
        .inject_tag  (inject_tag)
    );

    // ring node 2+s, control bits 12:0 defined
    vrf_ring_node #(
        .CTRL_BITS (15'h1fff)
    ) u_ring (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n_q),
        .ring_hs_rst_n (ring_hs_rst_n_q),
        .clk           (clk),
        .rst_n         (rst_n_q),
        .hs_rst_n      (hs_rst_n_q),
        .node_id       (3'd2 + {1'b0, slice_id}),
        .ring_in       (ring_in),
        .ring_out      (ring_out),
        .ctrl          (ctrl),
        .ctrl_loaded   (ring_loaded),
        .stat          (error_count)
    );

    assign scan_out = '0;

endmodule
