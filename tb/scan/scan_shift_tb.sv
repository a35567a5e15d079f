// Shift-mode flush of every scan chain of one level at once
`timescale 1ns/1ps
module scan_shift_tb #(
    parameter int          CHAINS = 8,
    parameter int          CYCLES = 1000,
    parameter logic [63:0] RING_CHAINS = '0
);

    logic              clk = 1'b0;
    logic              ring_clk = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // The ring clock runs 3 ns behind the core clock. A flop on the wrong
    // clock then moves its chain's delay by a cycle, which the flush sees.
    always #5 clk = ~clk;

    initial begin
        #3;
        forever #5 ring_clk = ~ring_clk;
    end

    scan_shift_dut u_dut (
        .clk      (clk),
        .ring_clk (ring_clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // pattern source, one xorshift generator for each clock
    function automatic logic [63:0] next_state(input logic [63:0] state);
        logic [63:0] value;
        value = state ^ (state << 13);
        value = value ^ (value >> 7);
        value = value ^ (value << 17);
        return value;
    endfunction

    logic [63:0] core_state = 64'h9e37_79b9_7f4a_7c15;
    logic [63:0] ring_state = 64'hc2b2_ae3d_27d4_eb4f;
    logic [63:0] ring_mask;
    int          core_cycle = 0;
    int          ring_cycle = 0;
    int          ended = 0;

    assign ring_mask = RING_CHAINS;

    // Each clock's chains take a new bit 1 ns after its edge and are
    // sampled 1 ns before the next one. Every line gives the inputs that
    // the edge will shift in and the outputs that the previous edge left.
    always @(posedge clk) begin
        #1;
        core_state = next_state(core_state);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!ring_mask[chain]) begin
                scan_in[chain] = core_state[chain];
            end
        end
        #8;
        $display("clk %0d %b %b", core_cycle, scan_in, scan_out);
        core_cycle++;
        if (core_cycle == CYCLES) begin
            ended++;
        end
    end

    always @(posedge ring_clk) begin
        #1;
        ring_state = next_state(ring_state);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (ring_mask[chain]) begin
                scan_in[chain] = ring_state[chain];
            end
        end
        #8;
        $display("ring_clk %0d %b %b", ring_cycle, scan_in, scan_out);
        ring_cycle++;
        if (ring_cycle == CYCLES) begin
            ended++;
        end
    end

    initial begin
        if (CHAINS > 64) begin
            $fatal(1, "scan_shift_tb: %0d chains, at most 64", CHAINS);
        end
        wait (ended == 2);
        $display("scan_shift_tb: %0d cycles on each clock", CYCLES);
        $finish;
    end

endmodule
