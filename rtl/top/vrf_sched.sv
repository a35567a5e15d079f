// Scheduler. The op in DA starts its reads once its write slot, its masks
// and its permute sources are clear, reads one register per bank per cycle
// and leaves DA with its last read. The ops of the last seven cycles give the
// bypass hits and hazards and carry each op to completion. A parity error
// kills the op in KL and every younger op, and iss_ready stays low until the
// pipeline has drained.
module vrf_sched (
    input  logic             clk,
    input  logic             rst_n,

    // op in DA
    input  logic             da_valid,
    input  logic [5:0]       da_op,
    input  logic [1:0]       da_ew,
    input  logic [6:0]       da_vd,
    input  logic [6:0]       da_vs1,
    input  logic [6:0]       da_vs2,
    input  logic [6:0]       da_vs3,
    input  logic [5:0]       da_msrc,
    input  logic [5:0]       da_mdst,
    input  logic [7:0]       da_rob,
    input  logic [7:0]       da_imm,
    input  logic [6:0]       da_sdst,
    input  logic [2:0]       da_use,
    input  logic             da_late2,
    input  logic [1:0]       da_cycle3,
    input  logic [2:0]       da_cycles,
    input  logic             da_write_vd,
    input  logic             da_write_mask,
    input  logic             da_masked,
    input  logic             da_permute,
    input  logic             da_scalar,
    input  logic [2:0]       da_perm_window1,
    input  logic [2:0]       da_perm_window2,
    input  logic [2:0]       da_mask_window1,
    input  logic [2:0]       da_mask_window2,
    input  logic [2:0]       da_slot,
    input  logic [20:0]      next_sources,
    input  logic [5:0]       next_msrc,
    output logic             take,

    // issue
    input  logic             issue_empty,
    input  logic             iss_ready,
    output logic             allow,
    input  logic [5:0]       loaded,

    // entry station sideband
    input  logic [8:0]       ld_side,

    // slices
    output logic [3:0][3:0]  rd_en,
    output logic [3:0][19:0] rd_row,
    output logic [3:0][2:0]  opr_cap,
    output logic [3:0][5:0]  opr_bank,
    output logic [3:0][20:0] opr_hit,
    output logic [3:0]       ex_valid,
    output logic [3:0][5:0]  ex_op,
    output logic [3:0][1:0]  ex_ew,
    output logic [3:0][7:0]  ex_imm,
    output logic [3:0][2:0]  ex_use,
    output logic [3:0]       ex_wr,
    output logic [3:0][6:0]  ex_vd,
    output logic [3:0]       kill,
    output logic [3:0]       ld_take,
    output logic [3:0]       ld_wr,
    output logic [3:0][6:0]  ld_vd,
    input  logic [3:0]       perr,

    // mask partition
    output logic             mk_valid,
    output logic [5:0]       mk_op,
    output logic [1:0]       mk_ew,
    output logic             mk_masked,
    output logic [5:0]       mk_src1,
    output logic [5:0]       mk_src2,
    output logic [5:0]       mk_dst,
    output logic             mk_kill,

    // crossbar
    output logic             xbar_load,
    output logic             xbar_wide,
    output logic             xbar_send,

    // completion
    output logic             done_valid,
    output logic             done_scalar,
    output logic [7:0]       done_rob,
    output logic [6:0]       done_sdst,
    output logic             done_kill
);

    localparam int INIT_CYCLES = 36;

    // ops that left DA, a cycles ago at index a
    logic [7:1]       hist_valid;
    logic [7:1]       hist_write_vd;
    logic [7:1]       hist_masked;
    logic [7:1][6:0]  hist_vd;
    logic [4:1]       hist_permute;
    logic [3:1]       hist_wide;
    logic [3:1]       hist_write_mask;
    logic [2:1][5:0]  hist_mdst;
    logic [7:1]       hist_scalar;
    logic [7:1][7:0]  hist_rob;
    logic [7:1][6:0]  hist_sdst;
    logic [7:5]       kill_late;

    // load notices, d cycles after the notice at index d
    logic [8:0]       notice_valid;
    logic [8:0][6:0]  notice_vd;
    logic             notice_next;

    logic [2:0][3:1]  perm_match;
    logic [2:0][3:1]  perm_match_next;
    logic [1:0][3:1]  mask_match;
    logic [1:0][3:1]  mask_match_next;
    logic [6:0]       vd_ahead [1:3];
    logic [5:0]       mdst_ahead [1:3];
    logic             leave;
    logic             perm_block;
    logic             mask_block;
    logic             slot_block;
    logic             collide;
    logic             start;
    logic             reading;
    logic [2:1]       step;
    logic             go;
    logic [2:0]       match;
    logic [2:0]       cap;
    logic [6:0]       source [3];
    logic [3:0]       bank_read;
    logic [3:0]       bank_plan;
    logic [19:0]      row_plan;
    logic [20:0]      hit;

    logic             error;
    logic             kill_next;
    logic             flush;
    logic             drained;
    logic [5:0]       init_count;
    logic             init_done;
    logic             loaded_all;
    logic             ready_seen;

    assign source[0] = da_vs1;
    assign source[1] = da_vs2;
    assign source[2] = da_vs3;

    // Hazard compares, one cycle ahead. The op in DA next cycle is compared
    // with the ops that will then be 1 to 3 cycles past DA: the op in DA now
    // and the first two history entries. An op that stays in DA shifts its
    // own results instead.
    assign vd_ahead[1] = da_vd;
    assign vd_ahead[2] = hist_vd[1];
    assign vd_ahead[3] = hist_vd[2];
    assign mdst_ahead[1] = da_mdst;
    assign mdst_ahead[2] = hist_mdst[1];
    assign mdst_ahead[3] = hist_mdst[2];

    for (genvar a = 1; a <= 3; a++) begin : g_ahead
        for (genvar s = 0; s < 3; s++) begin : g_source
            assign perm_match_next[s][a] = next_sources[7*s +: 7] == vd_ahead[a];
        end
        assign mask_match_next[0][a] = next_msrc == mdst_ahead[a];
        assign mask_match_next[1][a] = next_sources[5:0] == mdst_ahead[a];
    end

    always_ff @(posedge clk) begin
        if (take) begin
            perm_match <= perm_match_next;
            mask_match <= mask_match_next;
        end else begin
            perm_match <= {perm_match[2][2:1], 1'b0, perm_match[1][2:1], 1'b0, perm_match[0][2:1], 1'b0};
            mask_match <= {mask_match[1][2:1], 1'b0, mask_match[0][2:1], 1'b0};
        end
    end

    // start conditions
    always_comb begin
        perm_block = 1'b0;
        mask_block = 1'b0;
        for (int a = 1; a <= 3; a++) begin
            perm_block |= hist_permute[a] && perm_match[0][a] && da_use[0];
            perm_block |= hist_permute[a] && perm_match[1][a] && da_perm_window1[a-1];
            perm_block |= hist_permute[a] && perm_match[2][a] && da_perm_window2[a-1];
            mask_block |= hist_write_mask[a] && mask_match[0][a] && da_mask_window1[a-1];
            mask_block |= hist_write_mask[a] && mask_match[1][a] && da_mask_window2[a-1];
        end
    end

    // A notice in cycle n writes at edge n + 10 and our write is at t + k + 7,
    // so k = 3 meets this cycle's notice, k = 2 the last and k = 1 the one before.
    assign slot_block = (da_slot[0] && notice_valid[2] && notice_vd[2][1:0] == da_vd[1:0]) ||
                        (da_slot[1] && notice_valid[1] && notice_vd[1][1:0] == da_vd[1:0]) ||
                        (da_slot[2] && notice_valid[0] && notice_vd[0][1:0] == da_vd[1:0]);

    // A predicated write leaves its disabled bytes to the SRAM, and a read
    // latched at the edge of that write gets the whole row undefined. The read
    // issued j cycles after the start meets the writer that left DA 7 - j
    // cycles before it, so such an op starts a cycle later.
    always_comb begin
        collide = da_use[0] && hist_masked[7] && hist_vd[7] == da_vs1;
        if (da_late2) begin
            collide |= da_use[1] && hist_masked[6] && hist_vd[6] == da_vs2;
        end else begin
            collide |= da_use[1] && hist_masked[7] && hist_vd[7] == da_vs2;
        end
        case (da_cycle3)
            2'd0: collide |= da_use[2] && hist_masked[7] && hist_vd[7] == da_vs3;
            2'd1: collide |= da_use[2] && hist_masked[6] && hist_vd[6] == da_vs3;
            default: collide |= da_use[2] && hist_masked[5] && hist_vd[5] == da_vs3;
        endcase
    end

    assign start = da_valid && !reading && !perm_block && !mask_block && !slot_block && !collide;
    assign leave = (start && da_cycles[0]) || (reading && ((step[1] && da_cycles[1]) || (step[2] && da_cycles[2])));
    assign take = !da_valid || leave;

    // read cycle count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            step <= 2'b00;
        end else if (leave) begin
            reading <= 1'b0;
            step <= 2'b00;
        end else if (start) begin
            reading <= 1'b1;
            step <= 2'b01;
        end else if (reading) begin
            step <= {step[1], 1'b0};
        end
    end

    // read plan of this cycle, vs1 / vs2 / vs3 into operand slots 0 / 1 / 2
    assign match[0] = da_use[0] && !reading;
    assign match[1] = da_use[1] && (da_late2 ? reading && step[1] : !reading);

    always_comb begin
        case (da_cycle3)
            2'd0: match[2] = da_use[2] && !reading;
            2'd1: match[2] = da_use[2] && reading && step[1];
            default: match[2] = da_use[2] && reading && step[2];
        endcase
    end

    assign go = start || reading;
    assign cap = go ? match : 3'b000;

    // A register named twice is read once, so rows of one bank never differ.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_plan[b] = 1'b0;
            row_plan[5*b +: 5] = 5'd0;
            for (int s = 0; s < 3; s++) begin
                if (match[s] && source[s][1:0] == 2'(b)) begin
                    bank_plan[b] = 1'b1;
                    row_plan[5*b +: 5] |= source[s][6:2];
                end
            end
        end
    end

    assign bank_read = go ? bank_plan : 4'b0000;

    // bypass hits: the op that left DA a cycles ago sits at offset a - 1
    // when this read reaches RD
    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int o = 0; o < 7; o++) begin
                hit[7*s+o] = hist_write_vd[o+1] && hist_vd[o+1] == source[s];
            end
        end
    end

    // history, kept apart from the command copies of the same op
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hist_valid <= '0;
            hist_write_vd <= '0;
            hist_masked <= '0;
            hist_scalar <= '0;
            hist_permute <= '0;
            hist_write_mask <= '0;
        end else begin
            hist_valid <= {hist_valid[6:1], leave};
            hist_write_vd <= {hist_write_vd[6:1], leave && da_write_vd};
            hist_masked <= {hist_masked[6:1], leave && da_write_vd && da_masked};
            hist_scalar <= {hist_scalar[6:1], leave && da_scalar};
            hist_permute <= {hist_permute[3:1], leave && da_permute};
            hist_write_mask <= {hist_write_mask[2:1], leave && da_write_mask};
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        hist_vd <= {hist_vd[6:1], da_vd};
        hist_rob <= {hist_rob[6:1], da_rob};
        hist_sdst <= {hist_sdst[6:1], da_sdst};
        hist_wide <= {hist_wide[2:1], da_ew == 2'd3};
        hist_mdst <= {hist_mdst[1], da_mdst};
    end

    // load notices, taken once iss_ready has risen after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
        end else if (iss_ready) begin
            ready_seen <= 1'b1;
        end
    end

    assign notice_next = ready_seen && ld_side[0] && ld_side[1];

    // notice pipeline, kept apart from the ld_take copies
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            notice_valid <= '0;
        end else begin
            notice_valid <= {notice_valid[7:0], notice_next};
        end
    end

    always_ff @(posedge clk) begin
        notice_vd <= {notice_vd[7:0], ld_side[8:2]};
    end

    // Kill and flush. Every kill copy takes the slices' flags through a
    // single OR, so the path from perr stays short.
    assign error = |perr && hist_valid[4];
    assign kill_next = error || flush;
    assign drained = issue_empty && hist_valid == '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush <= 1'b0;
        end else begin
            flush <= error || (flush && !drained);
        end
    end

    // kill of the op in S2 to S4 for completion, kept apart from the copies
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            kill_late <= '0;
        end else begin
            kill_late <= {kill_late[6:5], kill_next};
        end
    end

    // The slices initialize their 32 rows while we count, and iss_ready
    // rises 37 edges after the logic leaves reset.
    assign init_done = init_count == 6'(INIT_CYCLES);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_count <= 6'd0;
            loaded_all <= 1'b0;
        end else begin
            if (!init_done) begin
                init_count <= init_count + 6'd1;
            end
            loaded_all <= &loaded;
        end
    end

    assign allow = init_done && loaded_all && !error && (!flush || drained);

    // Per-slice command registers. Each slice and the mask partition get
    // their own copy, placed near their pins, and keep stops synthesis from
    // merging the copies back into one driver.
    for (genvar s = 0; s < 4; s++) begin : g_slice
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                rd_en[s] <= 4'b0000;
                opr_cap[s] <= 3'b000;
                ex_valid[s] <= 1'b0;
                ex_use[s] <= 3'b000;
                ex_wr[s] <= 1'b0;
                kill[s] <= 1'b0;
                ld_take[s] <= 1'b0;
                ld_wr[s] <= 1'b0;
            end else begin
                rd_en[s] <= bank_read;
                opr_cap[s] <= cap;
                ex_valid[s] <= leave;
                ex_use[s] <= leave ? da_use : 3'b000;
                ex_wr[s] <= leave && da_write_vd;
                kill[s] <= kill_next;
                ld_take[s] <= notice_next;
                ld_wr[s] <= notice_valid[8];
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            for (int b = 0; b < 4; b++) begin
                if (bank_read[b]) begin
                    rd_row[s][5*b +: 5] <= row_plan[5*b +: 5];
                end
            end
            opr_bank[s] <= {da_vs3[1:0], da_vs2[1:0], da_vs1[1:0]};
            opr_hit[s] <= hit;
            ex_op[s] <= da_op;
            ex_ew[s] <= da_ew;
            ex_imm[s] <= da_imm;
            ex_vd[s] <= da_vd;
            ld_vd[s] <= notice_vd[8];
        end
    end

    // mask partition command
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mk_valid <= 1'b0;
            mk_masked <= 1'b0;
            mk_kill <= 1'b0;
        end else begin
            mk_valid <= leave;
            mk_masked <= leave && da_masked;
            mk_kill <= kill_next;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        mk_op <= da_op;
        mk_ew <= da_ew;
        mk_src1 <= da_msrc;
        mk_src2 <= da_vs1[5:0];
        mk_dst <= da_mdst;
    end

    // crossbar loads in EX and KL of a permute
    assign xbar_load = hist_permute[3];
    assign xbar_wide = hist_wide[3];
    assign xbar_send = hist_permute[4];

    // completion stage inputs
    assign done_valid = hist_valid[7];
    assign done_scalar = hist_scalar[7];
    assign done_rob = hist_rob[7];
    assign done_sdst = hist_sdst[7];
    assign done_kill = kill_late[7];

endmodule
