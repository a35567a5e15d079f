// Four-state reset check (+no_reset shows it failing)
`timescale 1ns/1ps
module huaihe_vrf_fourstate_tb;

    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n;
    logic         ring_rst_n;
    logic         iss_valid = 1'b0;
    logic         iss_ready;
    logic [71:0]  iss_uop = '0;
    logic         scl_valid;
    logic [71:0]  scl_data;
    logic         cmp_valid;
    logic [7:0]   cmp_rob;
    logic         cmp_retry;
    logic [3:0]   ring_in = 4'h0;
    logic [3:0]   ring_out;
    logic [511:0] ldi_data = '0;
    logic [63:0]  ldi_side = '0;
    logic [511:0] ldo_data;
    logic [63:0]  ldo_side;
    logic         scan_en = 1'b0;
    logic [46:0]  scan_in = '0;
    logic [46:0]  scan_out;
    int           unknown = 0;
    int           checked = 0;
    logic         ready_after_power_up;

    always #0.5555 clk = ~clk;
    always #2.5 ring_clk = ~ring_clk;

    huaihe_vrf dut (.*);

    // control outputs, every core cycle once the reset has been released
    task automatic check(input string name, input logic value);
        if ($isunknown(value)) begin
            if (unknown < 10) begin
                $display("%0t: %s is unknown", $time, name);
            end
            unknown++;
        end
    endtask

    task automatic check_cycles(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
            check("iss_ready", iss_ready);
            check("cmp_valid", cmp_valid);
            check("cmp_retry", cmp_retry);
            check("scl_valid", scl_valid);
            check("scl_data", ^scl_data);
            check("ring_out", ^ring_out);
            check("ldo_side[0]", ldo_side[0]);
            checked++;
        end
    endtask

    initial begin
        rst_n = $test$plusargs("no_reset") ? 1'bx : 1'b0;
        ring_rst_n = $test$plusargs("no_reset") ? 1'bx : 1'b0;
        repeat (10) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (8) @(posedge clk);
        check_cycles(200);
        ready_after_power_up = iss_ready;

        // one-cycle core reset, same check
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        check_cycles(200);

        if (unknown == 0 && ready_after_power_up === 1'b1 && iss_ready === 1'b1) begin
            $display("FOURSTATE PASS: %0d cycles, no control output unknown, iss_ready high after both resets",
                     checked);
        end else begin
            $display("FOURSTATE FAIL: %0d unknown values in %0d cycles, iss_ready %b after power-up, %b after core reset",
                     unknown, checked, ready_after_power_up, iss_ready);
        end
        $finish;
    end

endmodule
