// Per-element shifter of one slice, left and right, for element widths 8 to 64
module vrf_slice_shift (
    input  logic [127:0] value,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [127:0] amount,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [3:0]   width,
    input  logic         arith,
    output logic [127:0] left,
    output logic [127:0] right
);

    // Width e (one-hot bit e of width) has elements of 8 << e bits. These
    // give, for bit i and distance d, the widths at which the source bit of
    // a shift by d lies in the same element as bit i.
    function automatic logic [3:0] left_reach(int i, int d);
        logic [3:0] reach;
        for (int e = 0; e < 4; e++) begin
            reach[e] = (i % (8 << e)) >= d;
        end
        return reach;
    endfunction

    function automatic logic [3:0] right_reach(int i, int d);
        logic [3:0] reach;
        for (int e = 0; e < 4; e++) begin
            reach[e] = (i % (8 << e)) + d < (8 << e);
        end
        return reach;
    endfunction

    logic [5:0][15:0]  step;
    logic [15:0]       fill;
    logic [6:0][127:0] left_stage;
    logic [6:0][127:0] right_stage;

    // stage enables per byte, from the low bits of each element's amount
    for (genvar s = 0; s < 6; s++) begin : g_step
        for (genvar j = 0; j < 16; j++) begin : g_byte
            localparam logic [3:0] USED = {s < 6, s < 5, s < 4, s < 3};
            logic [3:0] bits;

            assign bits[0] = amount[8 * j + s];
            assign bits[1] = amount[8 * (j & ~1) + s];
            assign bits[2] = amount[8 * (j & ~3) + s];
            assign bits[3] = amount[8 * (j & ~7) + s];
            assign step[s][j] = |(width & USED & bits);
        end
    end

    // sign of each byte's element
    for (genvar j = 0; j < 16; j++) begin : g_fill
        logic [3:0] sign;

        assign sign[0] = value[8 * j + 7];
        assign sign[1] = value[8 * (j | 1) + 7];
        assign sign[2] = value[8 * (j | 3) + 7];
        assign sign[3] = value[8 * (j | 7) + 7];
        assign fill[j] = arith && |(width & sign);
    end

    // logarithmic stages, distance 1 << s
    assign left_stage[0] = value;
    assign right_stage[0] = value;

    for (genvar s = 0; s < 6; s++) begin : g_stage
        localparam int D = 1 << s;

        for (genvar i = 0; i < 128; i++) begin : g_bit
            localparam logic [3:0] LEFT = left_reach(i, D);
            localparam logic [3:0] RIGHT = right_reach(i, D);
            logic left_in;
            logic right_in;

            if (LEFT == 4'b0000) begin : g_left_zero
                assign left_in = 1'b0;
            end else if (LEFT == 4'b1111) begin : g_left_full
                assign left_in = left_stage[s][i - D];
            end else begin : g_left_part
                assign left_in = left_stage[s][i - D] && |(width & LEFT);
            end

            if (RIGHT == 4'b0000) begin : g_right_fill
                assign right_in = fill[i / 8];
            end else if (RIGHT == 4'b1111) begin : g_right_full
                assign right_in = right_stage[s][i + D];
            end else begin : g_right_part
                assign right_in = |(width & RIGHT) ? right_stage[s][i + D] : fill[i / 8];
            end

            assign left_stage[s + 1][i] = step[s][i / 8] ? left_in : left_stage[s][i];
            assign right_stage[s + 1][i] = step[s][i / 8] ? right_in : right_stage[s][i];
        end
    end

    assign left = left_stage[6];
    assign right = right_stage[6];

endmodule
