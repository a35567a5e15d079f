// Huaihe-VRF cluster top: issue, scheduler, completion, permute crossbar,
// load-bus stations and ring node 0 around four lane slices and the mask
// partition.
module huaihe_vrf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         iss_valid,
    output logic         iss_ready,
    input  logic [71:0]  iss_uop,
    output logic         scl_valid,
    output logic [71:0]  scl_data,
    output logic         cmp_valid,
    output logic [7:0]   cmp_rob,
    output logic         cmp_retry,
    input  logic [3:0]   ring_in,
    output logic [3:0]   ring_out,
    input  logic [511:0] ldi_data,
    input  logic [63:0]  ldi_side,
    output logic [511:0] ldo_data,
    output logic [63:0]  ldo_side,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [46:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [46:0]  scan_out
);

    // resets
    logic [4:0]        rst_n_tree;
    logic [4:0]        hs_rst_n_tree;
    logic [4:0]        ring_rst_n_tree;
    logic [4:0]        ring_hs_rst_n_tree;
    logic              top_rst_early_n;
    logic              top_rst_n;
    logic              top_hs_rst_n;
    logic              top_ring_rst_n;
    logic              top_ring_hs_rst_n;

    // issue to scheduler
    logic              allow;
    logic              take;
    logic              issue_empty;
    logic [20:0]       next_sources;
    logic [5:0]        next_msrc;
    logic              da_valid;
    logic [5:0]        da_op;
    logic [1:0]        da_ew;
    logic [6:0]        da_vd;
    logic [6:0]        da_vs1;
    logic [6:0]        da_vs2;
    logic [6:0]        da_vs3;
    logic [5:0]        da_msrc;
    logic [5:0]        da_mdst;
    logic [7:0]        da_rob;
    logic [7:0]        da_imm;
    logic [6:0]        da_sdst;
    logic [2:0]        da_use;
    logic              da_late2;
    logic [1:0]        da_cycle3;
    logic [2:0]        da_cycles;
    logic              da_write_vd;
    logic              da_write_mask;
    logic              da_masked;
    logic              da_permute;
    logic              da_scalar;
    logic [2:0]        da_perm_window1;
    logic [2:0]        da_perm_window2;
    logic [2:0]        da_mask_window1;
    logic [2:0]        da_mask_window2;
    logic [2:0]        da_slot;

    // slice commands and results
    logic [3:0][3:0]   rd_en;
    logic [3:0][19:0]  rd_row;
    logic [3:0][2:0]   opr_cap;
    logic [3:0][5:0]   opr_bank;
    logic [3:0][20:0]  opr_hit;
    logic [3:0]        ex_valid;
    logic [3:0][5:0]   ex_op;
    logic [3:0][1:0]   ex_ew;
    logic [3:0][7:0]   ex_imm;
    logic [3:0][2:0]   ex_use;
    logic [3:0]        ex_wr;
    logic [3:0][6:0]   ex_vd;
    logic [3:0]        kill;
    logic [3:0]        ld_take;
    logic [3:0]        ld_wr;
    logic [3:0][6:0]   ld_vd;
    logic [3:0]        perr;
    logic [63:0]       cmp_bits;
    logic [3:0][127:0] perm_data;
    logic [3:0][15:0]  perm_idx;
    logic [3:0][127:0] perm_res;
    logic [3:0]        slice_loaded;

    // mask partition
    logic              mk_valid;
    logic [5:0]        mk_op;
    logic [1:0]        mk_ew;
    logic              mk_masked;
    logic [5:0]        mk_src1;
    logic [5:0]        mk_src2;
    logic [5:0]        mk_dst;
    logic              mk_kill;
    logic [63:0]       be;
    logic [63:0]       scl_value;
    logic              mask_loaded;

    // crossbar and completion
    logic              xbar_load;
    logic              xbar_wide;
    logic              xbar_send;
    logic              done_valid;
    logic              done_scalar;
    logic [7:0]        done_rob;
    logic [6:0]        done_sdst;
    logic              done_kill;

    // load-return bus
    logic [511:0]      entry_data;
    logic [63:0]       entry_side;
    logic [511:0]      middle_data;
    logic [63:0]       middle_side;

    // ring
    logic [3:0]        ring_top;
    logic [3:0]        ring_mask;
    logic [3:0]        ring_slice0;
    logic [3:0]        ring_slice1;
    logic [3:0]        ring_slice2;
    logic [3:0]        ring_slice3;
    logic [3:0]        ring_exit;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0]       ctrl;
    // verilator lint_on UNUSEDSIGNAL
    logic              ctrl_loaded;
    logic [15:0]       killed;

    // resets
    vrf_rst u_rst (
        .clk                (clk),
        .ring_clk           (ring_clk),
        .rst_n              (rst_n),
        .ring_rst_n         (ring_rst_n),
        .rst_n_tree         (rst_n_tree),
        .hs_rst_n_tree      (hs_rst_n_tree),
        .ring_rst_n_tree    (ring_rst_n_tree),
        .ring_hs_rst_n_tree (ring_hs_rst_n_tree),
        .top_rst_early_n    (top_rst_early_n),
        .top_rst_n          (top_rst_n),
        .top_hs_rst_n       (top_hs_rst_n),
        .top_ring_rst_n     (top_ring_rst_n),
        .top_ring_hs_rst_n  (top_ring_hs_rst_n)
    );

    // issue and scheduler
    vrf_issue u_issue (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .rst_early_n     (top_rst_early_n),
        .iss_valid       (iss_valid),
        .iss_ready       (iss_ready),
        .iss_uop         (iss_uop),
        .allow           (allow),
        .gap             (ctrl[3:0]),
        .take            (take),
        .empty           (issue_empty),
        .next_sources    (next_sources),
        .next_msrc       (next_msrc),
        .da_valid        (da_valid),
        .da_op           (da_op),
        .da_ew           (da_ew),
        .da_vd           (da_vd),
        .da_vs1          (da_vs1),
        .da_vs2          (da_vs2),
        .da_vs3          (da_vs3),
        .da_msrc         (da_msrc),
        .da_mdst         (da_mdst),
        .da_rob          (da_rob),
        .da_imm          (da_imm),
        .da_sdst         (da_sdst),
        .da_use          (da_use),
        .da_late2        (da_late2),
        .da_cycle3       (da_cycle3),
        .da_cycles       (da_cycles),
        .da_write_vd     (da_write_vd),
        .da_write_mask   (da_write_mask),
        .da_masked       (da_masked),
        .da_permute      (da_permute),
        .da_scalar       (da_scalar),
        .da_perm_window1 (da_perm_window1),
        .da_perm_window2 (da_perm_window2),
        .da_mask_window1 (da_mask_window1),
        .da_mask_window2 (da_mask_window2),
        .da_slot         (da_slot)
    );

    vrf_sched u_sched (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .da_valid        (da_valid),
        .da_op           (da_op),
        .da_ew           (da_ew),
        .da_vd           (da_vd),
        .da_vs1          (da_vs1),
        .da_vs2          (da_vs2),
        .da_vs3          (da_vs3),
        .da_msrc         (da_msrc),
        .da_mdst         (da_mdst),
        .da_rob          (da_rob),
        .da_imm          (da_imm),
        .da_sdst         (da_sdst),
        .da_use          (da_use),
        .da_late2        (da_late2),
        .da_cycle3       (da_cycle3),
        .da_cycles       (da_cycles),
        .da_write_vd     (da_write_vd),
        .da_write_mask   (da_write_mask),
        .da_masked       (da_masked),
        .da_permute      (da_permute),
        .da_scalar       (da_scalar),
        .da_perm_window1 (da_perm_window1),
        .da_perm_window2 (da_perm_window2),
        .da_mask_window1 (da_mask_window1),
        .da_mask_window2 (da_mask_window2),
        .da_slot         (da_slot),
        .next_sources    (next_sources),
        .next_msrc       (next_msrc),
        .take            (take),
        .issue_empty     (issue_empty),
        .iss_ready       (iss_ready),
        .allow           (allow),
        .loaded          ({ctrl_loaded, mask_loaded, slice_loaded}),
        .ld_side         (entry_side[8:0]),
        .rd_en           (rd_en),
        .rd_row          (rd_row),
        .opr_cap         (opr_cap),
        .opr_bank        (opr_bank),
        .opr_hit         (opr_hit),
        .ex_valid        (ex_valid),
        .ex_op           (ex_op),
        .ex_ew           (ex_ew),
        .ex_imm          (ex_imm),
        .ex_use          (ex_use),
        .ex_wr           (ex_wr),
        .ex_vd           (ex_vd),
        .kill            (kill),
        .ld_take         (ld_take),
        .ld_wr           (ld_wr),
        .ld_vd           (ld_vd),
        .perr            (perr),
        .mk_valid        (mk_valid),
        .mk_op           (mk_op),
        .mk_ew           (mk_ew),
        .mk_masked       (mk_masked),
        .mk_src1         (mk_src1),
        .mk_src2         (mk_src2),
        .mk_dst          (mk_dst),
        .mk_kill         (mk_kill),
        .xbar_load       (xbar_load),
        .xbar_wide       (xbar_wide),
        .xbar_send       (xbar_send),
        .done_valid      (done_valid),
        .done_scalar     (done_scalar),
        .done_rob        (done_rob),
        .done_sdst       (done_sdst),
        .done_kill       (done_kill)
    );

    vrf_retire u_retire (
        .clk         (clk),
        .rst_n       (top_rst_n),
        .done_valid  (done_valid),
        .done_scalar (done_scalar),
        .done_rob    (done_rob),
        .done_sdst   (done_sdst),
        .done_kill   (done_kill),
        .scl_value   (scl_value),
        .cmp_valid   (cmp_valid),
        .cmp_rob     (cmp_rob),
        .cmp_retry   (cmp_retry),
        .scl_valid   (scl_valid),
        .scl_data    (scl_data),
        .killed      (killed)
    );

    // permute crossbar
    vrf_xbar u_xbar (
        .clk       (clk),
        .scan_en   (scan_en),
        .load      (xbar_load),
        .wide      (xbar_wide),
        .send      (xbar_send),
        .perm_data (perm_data),
        .perm_idx  (perm_idx),
        .perm_res  (perm_res)
    );

    // load-return bus stations
    vrf_station u_entry (
        .clk      (clk),
        .scan_en  (scan_en),
        .data_in  (ldi_data),
        .side_in  (ldi_side),
        .data_out (entry_data),
        .side_out (entry_side)
    );

    vrf_station u_middle (
        .clk      (clk),
        .scan_en  (scan_en),
        .data_in  (entry_data),
        .side_in  (entry_side),
        .data_out (middle_data),
        .side_out (middle_side)
    );

    vrf_station u_exit (
        .clk      (clk),
        .scan_en  (scan_en),
        .data_in  (middle_data),
        .side_in  (middle_side),
        .data_out (ldo_data),
        .side_out (ldo_side)
    );

    // ring node 0, control bits 3:0 are the issue gap
    vrf_ring_node #(
        .CTRL_BITS (15'h000f)
    ) u_ring (
        .ring_clk      (ring_clk),
        .ring_rst_n    (top_ring_rst_n),
        .ring_hs_rst_n (top_ring_hs_rst_n),
        .clk           (clk),
        .rst_n         (top_rst_n),
        .hs_rst_n      (top_hs_rst_n),
        .node_id       (3'd0),
        .ring_in       (ring_in),
        .ring_out      (ring_top),
        .ctrl          (ctrl),
        .ctrl_loaded   (ctrl_loaded),
        .stat          (killed)
    );

    // mask partition
    vrf_mask u_mask (
        .clk           (clk),
        .rst_n         (rst_n_tree[4]),
        .hs_rst_n      (hs_rst_n_tree[4]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n_tree[4]),
        .ring_hs_rst_n (ring_hs_rst_n_tree[4]),
        .ring_in       (ring_top),
        .ring_out      (ring_mask),
        .ring_loaded   (mask_loaded),
        .scan_en       (scan_en),
        .scan_in       (scan_in[14:8]),
        .scan_out      (scan_out[14:8]),
        .mk_valid      (mk_valid),
        .mk_op         (mk_op),
        .mk_ew         (mk_ew),
        .mk_masked     (mk_masked),
        .mk_src1       (mk_src1),
        .mk_src2       (mk_src2),
        .mk_dst        (mk_dst),
        .cmp_in        (cmp_bits),
        .kill          (mk_kill),
        .be            (be),
        .scl_value     (scl_value)
    );

    // lane slices, ring order 0, 1, 3, 2
    vrf_slice u_slice0 (
        .clk           (clk),
        .rst_n         (rst_n_tree[0]),
        .hs_rst_n      (hs_rst_n_tree[0]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n_tree[0]),
        .ring_hs_rst_n (ring_hs_rst_n_tree[0]),
        .ring_in       (ring_mask),
        .ring_out      (ring_slice0),
        .ring_loaded   (slice_loaded[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[22:15]),
        .scan_out      (scan_out[22:15]),
        .slice_id      (2'd0),
        .rd_en         (rd_en[0]),
        .rd_row        (rd_row[0]),
        .opr_cap       (opr_cap[0]),
        .opr_bank      (opr_bank[0]),
        .opr_hit       (opr_hit[0]),
        .ex_valid      (ex_valid[0]),
        .ex_op         (ex_op[0]),
        .ex_ew         (ex_ew[0]),
        .ex_imm        (ex_imm[0]),
        .ex_use        (ex_use[0]),
        .ex_wr         (ex_wr[0]),
        .ex_vd         (ex_vd[0]),
        .be            (be[15:0]),
        .kill          (kill[0]),
        .perm_res      (perm_res[0]),
        .ld_take       (ld_take[0]),
        .ld_data       (middle_data[127:0]),
        .ld_wr         (ld_wr[0]),
        .ld_vd         (ld_vd[0]),
        .perr          (perr[0]),
        .cmp_bits      (cmp_bits[15:0]),
        .perm_data     (perm_data[0]),
        .perm_idx      (perm_idx[0])
    );

    vrf_slice u_slice1 (
        .clk           (clk),
        .rst_n         (rst_n_tree[1]),
        .hs_rst_n      (hs_rst_n_tree[1]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n_tree[1]),
        .ring_hs_rst_n (ring_hs_rst_n_tree[1]),
        .ring_in       (ring_slice0),
        .ring_out      (ring_slice1),
        .ring_loaded   (slice_loaded[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[30:23]),
        .scan_out      (scan_out[30:23]),
        .slice_id      (2'd1),
        .rd_en         (rd_en[1]),
        .rd_row        (rd_row[1]),
        .opr_cap       (opr_cap[1]),
        .opr_bank      (opr_bank[1]),
        .opr_hit       (opr_hit[1]),
        .ex_valid      (ex_valid[1]),
        .ex_op         (ex_op[1]),
        .ex_ew         (ex_ew[1]),
        .ex_imm        (ex_imm[1]),
        .ex_use        (ex_use[1]),
        .ex_wr         (ex_wr[1]),
        .ex_vd         (ex_vd[1]),
        .be            (be[31:16]),
        .kill          (kill[1]),
        .perm_res      (perm_res[1]),
        .ld_take       (ld_take[1]),
        .ld_data       (middle_data[255:128]),
        .ld_wr         (ld_wr[1]),
        .ld_vd         (ld_vd[1]),
        .perr          (perr[1]),
        .cmp_bits      (cmp_bits[31:16]),
        .perm_data     (perm_data[1]),
        .perm_idx      (perm_idx[1])
    );

    vrf_slice u_slice3 (
        .clk           (clk),
        .rst_n         (rst_n_tree[3]),
        .hs_rst_n      (hs_rst_n_tree[3]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n_tree[3]),
        .ring_hs_rst_n (ring_hs_rst_n_tree[3]),
        .ring_in       (ring_slice1),
        .ring_out      (ring_slice3),
        .ring_loaded   (slice_loaded[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[46:39]),
        .scan_out      (scan_out[46:39]),
        .slice_id      (2'd3),
        .rd_en         (rd_en[3]),
        .rd_row        (rd_row[3]),
        .opr_cap       (opr_cap[3]),
        .opr_bank      (opr_bank[3]),
        .opr_hit       (opr_hit[3]),
        .ex_valid      (ex_valid[3]),
        .ex_op         (ex_op[3]),
        .ex_ew         (ex_ew[3]),
        .ex_imm        (ex_imm[3]),
        .ex_use        (ex_use[3]),
        .ex_wr         (ex_wr[3]),
        .ex_vd         (ex_vd[3]),
        .be            (be[63:48]),
        .kill          (kill[3]),
        .perm_res      (perm_res[3]),
        .ld_take       (ld_take[3]),
        .ld_data       (middle_data[511:384]),
        .ld_wr         (ld_wr[3]),
        .ld_vd         (ld_vd[3]),
        .perr          (perr[3]),
        .cmp_bits      (cmp_bits[63:48]),
        .perm_data     (perm_data[3]),
        .perm_idx      (perm_idx[3])
    );

    vrf_slice u_slice2 (
        .clk           (clk),
        .rst_n         (rst_n_tree[2]),
        .hs_rst_n      (hs_rst_n_tree[2]),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n_tree[2]),
        .ring_hs_rst_n (ring_hs_rst_n_tree[2]),
        .ring_in       (ring_slice3),
        .ring_out      (ring_slice2),
        .ring_loaded   (slice_loaded[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[38:31]),
        .scan_out      (scan_out[38:31]),
        .slice_id      (2'd2),
        .rd_en         (rd_en[2]),
        .rd_row        (rd_row[2]),
        .opr_cap       (opr_cap[2]),
        .opr_bank      (opr_bank[2]),
        .opr_hit       (opr_hit[2]),
        .ex_valid      (ex_valid[2]),
        .ex_op         (ex_op[2]),
        .ex_ew         (ex_ew[2]),
        .ex_imm        (ex_imm[2]),
        .ex_use        (ex_use[2]),
        .ex_wr         (ex_wr[2]),
        .ex_vd         (ex_vd[2]),
        .be            (be[47:32]),
        .kill          (kill[2]),
        .perm_res      (perm_res[2]),
        .ld_take       (ld_take[2]),
        .ld_data       (middle_data[383:256]),
        .ld_wr         (ld_wr[2]),
        .ld_vd         (ld_vd[2]),
        .perr          (perr[2]),
        .cmp_bits      (cmp_bits[47:32]),
        .perm_data     (perm_data[2]),
        .perm_idx      (perm_idx[2])
    );

    // ring exit register
    always_ff @(posedge ring_clk) begin
        ring_exit <= ring_slice2;
    end

    assign ring_out = ring_exit;

    // top chains are stitched in the layout
    assign scan_out[7:0] = 8'd0;

endmodule
