// Vector ALU of one slice: add, subtract, logic, minimum and maximum, shifts
// and compares on 128 bits, for element widths 8 to 64. The opcode is decoded
// in RD into registers, so the EX path runs from the operand registers
// through one adder or shifter and a one-hot result select. Each 64-bit half
// adds in one 72-bit prefix adder with a spacer bit above every byte, which
// kills, passes or injects the carry as the element width requires.
module vrf_slice_alu (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         valid,
    input  logic [5:0]   opcode,
    input  logic [1:0]   ew,
    input  logic [7:0]   immediate,
    input  logic [127:0] src1,
    input  logic [127:0] src2,
    input  logic [127:0] src3,
    output logic [127:0] result,
    output logic [15:0]  cmp_bits
);

    localparam logic [5:0] OP_VADD = 6'h01;
    localparam logic [5:0] OP_VSUB = 6'h02;
    localparam logic [5:0] OP_VAND = 6'h03;
    localparam logic [5:0] OP_VOR = 6'h04;
    localparam logic [5:0] OP_VXOR = 6'h05;
    localparam logic [5:0] OP_VMIN = 6'h06;
    localparam logic [5:0] OP_VMAX = 6'h07;
    localparam logic [5:0] OP_VMINU = 6'h08;
    localparam logic [5:0] OP_VMAXU = 6'h09;
    localparam logic [5:0] OP_VADDI = 6'h0A;
    localparam logic [5:0] OP_VMV = 6'h0B;
    localparam logic [5:0] OP_VSPLAT = 6'h0C;
    localparam logic [5:0] OP_VSEL = 6'h0D;
    localparam logic [5:0] OP_VSLL = 6'h10;
    localparam logic [5:0] OP_VSRL = 6'h11;
    localparam logic [5:0] OP_VSRA = 6'h12;
    localparam logic [5:0] OP_VSLLI = 6'h13;
    localparam logic [5:0] OP_VSRLI = 6'h14;
    localparam logic [5:0] OP_VSRAI = 6'h15;
    localparam logic [5:0] OP_VCMPEQ = 6'h18;
    localparam logic [5:0] OP_VCMPNE = 6'h19;
    localparam logic [5:0] OP_VCMPLT = 6'h1A;
    localparam logic [5:0] OP_VCMPLTU = 6'h1B;
    localparam logic [5:0] OP_VCMPLE = 6'h1C;
    localparam logic [5:0] OP_VCMPLEU = 6'h1D;

    logic         is_add;
    logic         is_sub;
    logic         is_addi;
    logic         is_min;
    logic         is_max;
    logic         is_minu;
    logic         is_maxu;
    logic         is_sll;
    logic         is_srl;
    logic         is_sra;
    logic         is_slli;
    logic         is_srli;
    logic         is_srai;
    logic         is_lt;
    logic         is_ltu;
    logic         is_le;
    logic         is_leu;
    logic         is_compare;
    logic [15:0]  low_byte_next;

    logic [3:0]   width;
    logic [15:0]  low_byte;
    logic [7:0]   imm;
    logic         sub;
    logic         use_imm;
    logic         signed_compare;
    logic         take_larger;
    logic         arith;
    logic         sel_add;
    logic         sel_minmax;
    logic         sel_left;
    logic         sel_right;
    logic         sel_and;
    logic         sel_or;
    logic         sel_xor;
    logic         sel_move;
    logic         sel_splat;
    logic         sel_select;
    logic         cmp_eq;
    logic         cmp_ne;
    logic         cmp_lt;
    logic         cmp_le;

    logic [127:0] imm_wide;
    logic [127:0] operand;
    logic [127:0] sum;
    logic [15:0]  carry;
    logic [15:0]  less_top;
    logic [15:0]  less;
    logic [15:0]  equal_byte;
    logic [15:0]  equal;
    logic [15:0]  cmp_next;
    logic [127:0] minmax;
    logic [127:0] shift_left;
    logic [127:0] shift_right;
    logic [127:0] logic_result;

    // decode in RD
    assign is_add = opcode == OP_VADD;
    assign is_sub = opcode == OP_VSUB;
    assign is_addi = opcode == OP_VADDI;
    assign is_min = opcode == OP_VMIN;
    assign is_max = opcode == OP_VMAX;
    assign is_minu = opcode == OP_VMINU;
    assign is_maxu = opcode == OP_VMAXU;
    assign is_sll = opcode == OP_VSLL;
    assign is_srl = opcode == OP_VSRL;
    assign is_sra = opcode == OP_VSRA;
    assign is_slli = opcode == OP_VSLLI;
    assign is_srli = opcode == OP_VSRLI;
    assign is_srai = opcode == OP_VSRAI;
    assign is_lt = opcode == OP_VCMPLT;
    assign is_ltu = opcode == OP_VCMPLTU;
    assign is_le = opcode == OP_VCMPLE;
    assign is_leu = opcode == OP_VCMPLEU;
    assign is_compare = opcode == OP_VCMPEQ || opcode == OP_VCMPNE || is_lt || is_ltu || is_le || is_leu;

    always_comb begin
        case (ew)
            2'd0: low_byte_next = 16'hffff;
            2'd1: low_byte_next = 16'h5555;
            2'd2: low_byte_next = 16'h1111;
            default: low_byte_next = 16'h0101;
        endcase
    end

    always_ff @(posedge clk) begin
        width <= 4'b0001 << ew;
        low_byte <= low_byte_next;
        imm <= immediate;
        sub <= is_sub || is_min || is_max || is_minu || is_maxu || is_compare;
        use_imm <= is_addi || is_slli || is_srli || is_srai;
        signed_compare <= is_min || is_max || is_lt || is_le;
        take_larger <= is_max || is_maxu;
        arith <= is_sra || is_srai;
        sel_add <= valid && (is_add || is_sub || is_addi);
        sel_minmax <= valid && (is_min || is_max || is_minu || is_maxu);
        sel_left <= valid && (is_sll || is_slli);
        sel_right <= valid && (is_srl || is_sra || is_srli || is_srai);
        sel_and <= valid && opcode == OP_VAND;
        sel_or <= valid && opcode == OP_VOR;
        sel_xor <= valid && opcode == OP_VXOR;
        sel_move <= valid && opcode == OP_VMV;
        sel_splat <= valid && opcode == OP_VSPLAT;
        sel_select <= valid && opcode == OP_VSEL;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmp_eq <= 1'b0;
            cmp_ne <= 1'b0;
            cmp_lt <= 1'b0;
            cmp_le <= 1'b0;
        end else begin
            cmp_eq <= valid && opcode == OP_VCMPEQ;
            cmp_ne <= valid && opcode == OP_VCMPNE;
            cmp_lt <= valid && (is_lt || is_ltu);
            cmp_le <= valid && (is_le || is_leu);
        end
    end

    // second operand: vs2, or the immediate sign-extended per element
    for (genvar j = 0; j < 16; j++) begin : g_imm
        assign imm_wide[8 * j +: 8] = low_byte[j] ? imm : {8{imm[7]}};
    end

    assign operand = use_imm ? imm_wide : src2;

    // Spacer above each byte: 0+0 kills the carry for an add and 1+1 injects
    // the +1 of a subtract when the next byte starts an element, 1+0 passes
    // it inside an element. The spacer's sum bit is the byte's carry out.
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic [71:0] add_a;
        logic [71:0] add_b;
        logic [71:0] add_sum;

        for (genvar j = 0; j < 8; j++) begin : g_byte
            localparam int B = 8 * h + j;

            assign add_a[9 * j +: 8] = src1[8 * B +: 8];
            assign add_b[9 * j +: 8] = operand[8 * B +: 8] ^ {8{sub}};
            assign sum[8 * B +: 8] = add_sum[9 * j +: 8];
            assign carry[B] = add_sum[9 * j + 8];

            if (j < 7) begin : g_spacer
                assign add_a[9 * j + 8] = low_byte[B + 1] ? sub : 1'b1;
                assign add_b[9 * j + 8] = low_byte[B + 1] ? sub : 1'b0;
            end else begin : g_top
                assign add_a[9 * j + 8] = 1'b0;
                assign add_b[9 * j + 8] = 1'b0;
            end
        end

        vrf_slice_adder u_adder (
            .a        (add_a),
            .b        (add_b),
            .carry_in (sub),
            .sum      (add_sum)
        );
    end

    // less-than at each element's top byte, then spread over the element
    for (genvar j = 0; j < 16; j++) begin : g_less
        logic sign_a;
        logic sign_b;
        logic less_signed;

        assign sign_a = src1[8 * j + 7];
        assign sign_b = operand[8 * j + 7];
        assign less_signed = sign_a != sign_b ? sign_a : sum[8 * j + 7];
        assign less_top[j] = signed_compare ? less_signed : !carry[j];
    end

    for (genvar j = 0; j < 16; j++) begin : g_element
        logic [3:0] less_at;
        logic [3:0] equal_at;

        assign less_at[0] = less_top[j];
        assign less_at[1] = less_top[j | 1];
        assign less_at[2] = less_top[j | 3];
        assign less_at[3] = less_top[j | 7];
        assign less[j] = |(width & less_at);

        assign equal_byte[j] = src1[8 * j +: 8] == operand[8 * j +: 8];
        assign equal_at[0] = equal_byte[j];
        assign equal_at[1] = &equal_byte[(j & ~1) +: 2];
        assign equal_at[2] = &equal_byte[(j & ~3) +: 4];
        assign equal_at[3] = &equal_byte[(j & ~7) +: 8];
        assign equal[j] = |(width & equal_at);
    end

    // compare bits at each element's low byte
    assign cmp_next = low_byte & ((equal & {16{cmp_eq}}) | (~equal & {16{cmp_ne}}) | (less & {16{cmp_lt}}) | ((less | equal) & {16{cmp_le}}));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmp_bits <= '0;
        end else begin
            cmp_bits <= cmp_next;
        end
    end

    // minimum and maximum
    for (genvar j = 0; j < 16; j++) begin : g_minmax
        assign minmax[8 * j +: 8] = less[j] != take_larger ? src1[8 * j +: 8] : operand[8 * j +: 8];
    end

    // shifts
    vrf_slice_shift u_shift (
        .value  (src1),
        .amount (operand),
        .width  (width),
        .arith  (arith),
        .left   (shift_left),
        .right  (shift_right)
    );

    // result select
    assign logic_result = ({128{sel_and}} & (src1 & operand))
                        | ({128{sel_or}} & (src1 | operand))
                        | ({128{sel_xor}} & (src1 ^ operand))
                        | ({128{sel_move}} & src1)
                        | ({128{sel_splat}} & imm_wide)
                        | ({128{sel_select}} & ((src1 & src3) | (operand & ~src3)));

    assign result = ({128{sel_add}} & sum)
                  | ({128{sel_minmax}} & minmax)
                  | ({128{sel_left}} & shift_left)
                  | ({128{sel_right}} & shift_right)
                  | logic_result;

endmodule
