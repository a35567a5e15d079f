// Decode and read plan of one micro-op, computed on its way into DA so that
// the DA decision only combines finished terms. The windows give, for a = 1
// to 3 cycles since a writer left DA, whether that writer still blocks the
// start of the reads (bit a-1).
module vrf_decode (
    input  logic [5:0]  op,
    input  logic        predicated,
    input  logic [6:0]  vs1,
    input  logic [6:0]  vs2,
    input  logic [6:0]  vs3,
    input  logic        msrc_high,
    input  logic        mdst_high,
    output logic [2:0]  use_slot,
    output logic        late2,
    output logic [1:0]  cycle3,
    output logic [2:0]  cycles,
    output logic        write_vd,
    output logic        write_mask,
    output logic        masked,
    output logic        permute,
    output logic        scalar,
    output logic [2:0]  perm_window1,
    output logic [2:0]  perm_window2,
    output logic [2:0]  mask_window1,
    output logic [2:0]  mask_window2,
    output logic [2:0]  slot
);

    logic       two_source;
    logic       one_source;
    logic       splat;
    logic       select;
    logic       compare;
    logic       mask_logic;

    logic       same12;
    logic       same13;
    logic       same23;
    logic       bank12;
    logic       bank13;
    logic       bank23;
    logic [1:0] earlier3;
    logic [1:0] last_cycle;
    logic [2:0] window;

    // operation classes
    always_comb begin
        two_source = 1'b0;
        one_source = 1'b0;
        splat = 1'b0;
        select = 1'b0;
        compare = 1'b0;
        permute = 1'b0;
        mask_logic = 1'b0;
        scalar = 1'b0;
        case (op)
            6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09,
            6'h10, 6'h11, 6'h12: two_source = 1'b1;
            6'h0a, 6'h0b, 6'h13, 6'h14, 6'h15: one_source = 1'b1;
            6'h0c: splat = 1'b1;
            6'h0d: select = 1'b1;
            6'h18, 6'h19, 6'h1a, 6'h1b, 6'h1c, 6'h1d: compare = 1'b1;
            6'h20: permute = 1'b1;
            6'h28, 6'h29, 6'h2a, 6'h2b: mask_logic = 1'b1;
            6'h30, 6'h31: scalar = 1'b1;
            default: ;
        endcase
    end

    assign use_slot[0] = two_source || one_source || select || compare || permute;
    assign use_slot[1] = two_source || select || compare || permute;
    assign use_slot[2] = select;
    assign write_vd = two_source || one_source || splat || select || permute;
    assign masked = predicated && write_vd;

    // Mask tags of 40 and above read as zero and are never written, so they
    // take no part in the scoreboard.
    assign write_mask = (compare || mask_logic) && !mdst_high;

    // read cycle of each slot, vs1 always first
    assign same12 = vs1 == vs2;
    assign same13 = vs1 == vs3;
    assign same23 = vs2 == vs3;
    assign bank12 = vs1[1:0] == vs2[1:0];
    assign bank13 = vs1[1:0] == vs3[1:0];
    assign bank23 = vs2[1:0] == vs3[1:0];

    assign late2 = use_slot[0] && bank12 && !same12;

    assign earlier3 = {1'b0, use_slot[0] && bank13} + {1'b0, use_slot[1] && bank23 && !(use_slot[0] && same12)};

    always_comb begin
        if (use_slot[0] && same13) begin
            cycle3 = 2'd0;
        end else if (use_slot[1] && same23) begin
            cycle3 = {1'b0, late2};
        end else begin
            cycle3 = earlier3;
        end
    end

    always_comb begin
        last_cycle = 2'd0;
        if (use_slot[1] && late2) begin
            last_cycle = 2'd1;
        end
        if (use_slot[2] && cycle3 > last_cycle) begin
            last_cycle = cycle3;
        end
    end

    assign cycles[0] = last_cycle == 2'd0;
    assign cycles[1] = last_cycle == 2'd1;
    assign cycles[2] = last_cycle == 2'd2;

    // Scoreboard windows. A permute result must be in S3 when it is read, so
    // a slot read j cycles after the first read is blocked by permutes up to
    // 3 - j cycles past DA. A mask writer blocks while its MW would fall after
    // our RA, which is up to 4 - k cycles past DA for k read cycles.
    assign perm_window1 = !use_slot[1] ? 3'b000 : late2 ? 3'b011 : 3'b111;

    always_comb begin
        case (cycle3)
            2'd0: perm_window2 = 3'b111;
            2'd1: perm_window2 = 3'b011;
            default: perm_window2 = 3'b001;
        endcase
        if (!use_slot[2]) begin
            perm_window2 = 3'b000;
        end
    end

    assign window = cycles[0] ? 3'b111 : cycles[1] ? 3'b011 : 3'b001;
    assign mask_window1 = (masked || mask_logic || scalar) && !msrc_high ? window : 3'b000;
    assign mask_window2 = mask_logic && vs1[5:0] < 6'd40 ? window : 3'b000;

    // The slot check picks the load notice by k. Ops without a vector
    // result need no slot.
    assign slot = write_vd ? cycles : 3'b000;

endmodule
