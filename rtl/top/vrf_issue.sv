// Issue register and skid buffer. The issue register holds the op in DA and
// takes the next op when its op leaves DA or when it is empty. The skid
// buffer holds up to two accepted ops while DA stalls, so iss_ready can be a
// register and still allow one transfer per cycle. The next op is decoded
// on its way into the issue register, and its fields go to the scheduler,
// which compares them with the ops in flight a cycle ahead.
module vrf_issue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_early_n,

    input  logic        iss_valid,
    output logic        iss_ready,
    input  logic [71:0] iss_uop,

    input  logic        allow,
    input  logic [3:0]  gap,
    input  logic        take,
    output logic        empty,
    output logic [20:0] next_sources,
    output logic [5:0]  next_msrc,

    output logic        da_valid,
    output logic [5:0]  da_op,
    output logic [1:0]  da_ew,
    output logic [6:0]  da_vd,
    output logic [6:0]  da_vs1,
    output logic [6:0]  da_vs2,
    output logic [6:0]  da_vs3,
    output logic [5:0]  da_msrc,
    output logic [5:0]  da_mdst,
    output logic [7:0]  da_rob,
    output logic [7:0]  da_imm,
    output logic [6:0]  da_sdst,
    output logic [2:0]  da_use,
    output logic        da_late2,
    output logic [1:0]  da_cycle3,
    output logic [2:0]  da_cycles,
    output logic        da_write_vd,
    output logic        da_write_mask,
    output logic        da_masked,
    output logic        da_permute,
    output logic        da_scalar,
    output logic [2:0]  da_perm_window1,
    output logic [2:0]  da_perm_window2,
    output logic [2:0]  da_mask_window1,
    output logic [2:0]  da_mask_window2,
    output logic [2:0]  da_slot
);

    logic        transfer;
    logic [1:0]  count;
    logic        push;
    logic        pop;
    logic        write_pointer;
    logic        read_pointer;
    logic [71:0] skid0;
    logic [71:0] skid1;
    logic [71:0] next;
    logic        room;
    logic [3:0]  gap_count;
    logic        gap_clear;

    logic [2:0]  use_slot;
    logic        late2;
    logic [1:0]  cycle3;
    logic [2:0]  cycles;
    logic        write_vd;
    logic        write_mask;
    logic        masked;
    logic        permute;
    logic        scalar;
    logic [2:0]  perm_window1;
    logic [2:0]  perm_window2;
    logic [2:0]  mask_window1;
    logic [2:0]  mask_window2;
    logic [2:0]  slot;

    assign transfer = iss_valid && iss_ready;
    assign empty = !da_valid && count == 2'd0;

    // Skid buffer, two entries used in turn. The free entry at the write
    // pointer takes iss_uop in every cycle, so its load enable waits for
    // neither the transfer nor the DA decision. Only the pointers do.
    assign push = transfer && (count != 2'd0 || !take);
    assign pop = take && count != 2'd0;

    always_ff @(posedge clk) begin
        if (count != 2'd2 && !write_pointer) begin
            skid0 <= iss_uop;
        end
        if (count != 2'd2 && write_pointer) begin
            skid1 <= iss_uop;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            if (push && !pop) begin
                count <= count + 2'd1;
            end else if (pop && !push) begin
                count <= count - 2'd1;
            end
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (pop) begin
                read_pointer <= !read_pointer;
            end
        end
    end

    // decode on the way into DA
    assign next = count == 2'd0 ? iss_uop : read_pointer ? skid1 : skid0;
    assign next_sources = {next[35:29], next[28:22], next[21:15]};
    assign next_msrc = next[41:36];

    vrf_decode u_decode (
        .op           (next[5:0]),
        .predicated   (next[48]),
        .vs1          (next[21:15]),
        .vs2          (next[28:22]),
        .vs3          (next[35:29]),
        .msrc_high    (next[41:36] >= 6'd40),
        .mdst_high    (next[47:42] >= 6'd40),
        .use_slot     (use_slot),
        .late2        (late2),
        .cycle3       (cycle3),
        .cycles       (cycles),
        .write_vd     (write_vd),
        .write_mask   (write_mask),
        .masked       (masked),
        .permute      (permute),
        .scalar       (scalar),
        .perm_window1 (perm_window1),
        .perm_window2 (perm_window2),
        .mask_window1 (mask_window1),
        .mask_window2 (mask_window2),
        .slot         (slot)
    );

    // issue register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            da_valid <= 1'b0;
        end else if (take) begin
            da_valid <= count != 2'd0 || transfer;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            da_op <= next[5:0];
            da_ew <= next[7:6];
            da_vd <= next[14:8];
            da_vs1 <= next[21:15];
            da_vs2 <= next[28:22];
            da_vs3 <= next[35:29];
            da_msrc <= next[41:36];
            da_mdst <= next[47:42];
            da_rob <= next[56:49];
            da_imm <= next[64:57];
            da_sdst <= next[71:65];
            da_use <= use_slot;
            da_late2 <= late2;
            da_cycle3 <= cycle3;
            da_cycles <= cycles;
            da_write_vd <= write_vd;
            da_write_mask <= write_mask;
            da_masked <= masked;
            da_permute <= permute;
            da_scalar <= scalar;
            da_perm_window1 <= perm_window1;
            da_perm_window2 <= perm_window2;
            da_mask_window1 <= mask_window1;
            da_mask_window2 <= mask_window2;
            da_slot <= slot;
        end
    end

    // issue gap after each transfer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gap_count <= 4'd0;
        end else if (transfer) begin
            gap_count <= gap;
        end else if (gap_count != 4'd0) begin
            gap_count <= gap_count - 4'd1;
        end
    end

    assign gap_clear = transfer ? gap == 4'd0 : gap_count <= 4'd1;

    // A transfer in the next cycle must find room even if DA stalls then.
    assign room = count == 2'd0 || (count == 2'd1 && (take || !transfer)) || (count == 2'd2 && take);

    // Reset by the first stage of the tree, one edge ahead of everything
    // else, so no op is taken in the cycle the logic behind it enters reset.
    always_ff @(posedge clk) begin
        if (!rst_early_n) begin
            iss_ready <= 1'b0;
        end else begin
            iss_ready <= allow && room && gap_clear;
        end
    end

endmodule
