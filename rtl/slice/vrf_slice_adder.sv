// 72-bit Kogge-Stone adder with carry in, for the ALU halves
module vrf_slice_adder (
    input  logic [71:0] a,
    input  logic [71:0] b,
    input  logic        carry_in,
    output logic [71:0] sum
);

    localparam int N = 72;
    localparam int LEVELS = 7;

    logic [LEVELS:0][N-1:0] generate_bits;
    logic [LEVELS-1:0][N-1:0] propagate_bits;
    logic [N-1:0]           half_sum;

    // bit level, carry in folded into bit 0
    assign half_sum = a ^ b;
    assign propagate_bits[0] = half_sum;
    assign generate_bits[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
    assign generate_bits[0][N-1:1] = a[N-1:1] & b[N-1:1];

    // prefix levels, span 1 << l
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int D = 1 << l;

        for (genvar i = 0; i < N; i++) begin : g_bit
            if (i >= D) begin : g_merge
                assign generate_bits[l + 1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i - D]);
            end else begin : g_pass
                assign generate_bits[l + 1][i] = generate_bits[l][i];
            end

            // the last level needs no group propagate
            if (l < LEVELS - 1 && i >= D) begin : g_span
                assign propagate_bits[l + 1][i] = propagate_bits[l][i] & propagate_bits[l][i - D];
            end else if (l < LEVELS - 1) begin : g_hold
                assign propagate_bits[l + 1][i] = propagate_bits[l][i];
            end
        end
    end

    assign sum = half_sum ^ {generate_bits[LEVELS][N-2:0], carry_in};

endmodule
