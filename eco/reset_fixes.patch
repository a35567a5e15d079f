ECO of release 1.0's top: iss_ready held low by both reset stages, and the
handshake resets decided once on ring_clk, with the tests that release 1.0
fails. Written by eco/make_patch.sh; make eco-src applies it to a copy.

diff -ruN a/mk/reset_pairs.mk b/mk/reset_pairs.mk
--- a/mk/reset_pairs.mk
+++ b/mk/reset_pairs.mk
@@ -0,0 +1,12 @@
+# Crossing handshakes after pairs of short resets. RTL_DIR names the RTL to
+# run (another release, say) and RESET_PAIRS_OUT the folder for its log.
+RTL_DIR ?= rtl
+RESET_PAIRS_OUT ?= build/reset_pairs
+
+.PHONY: reset-pairs
+reset-pairs:
+	mkdir -p $(RESET_PAIRS_OUT)
+	iverilog -g2012 -o $(RESET_PAIRS_OUT)/sim -s huaihe_vrf_reset_pairs_tb $(RTL_DIR)/*/*.sv \
+		models/fakeregfile_32x46.sv models/ICGx1_ASAP7_75t_L.v tb/reset_pairs/huaihe_vrf_reset_pairs_tb.sv
+	timeout 600 vvp -n $(RESET_PAIRS_OUT)/sim | tee $(RESET_PAIRS_OUT)/run.log
+	tail -n 1 $(RESET_PAIRS_OUT)/run.log | grep -q "^RESET PAIRS PASS"
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1320,6 +1320,23 @@
     prog.ring(1, write=1, data=0)
     prog.idle()
 
+    # A write that arms slice 0 met by a core reset at the first edge after it loads
+    # the control register, while the crossing may still carry the old word. The
+    # injection must stay disarmed after the release. Successive writes start four
+    # cycles apart, which spreads them over ten ring cycles, more than a full turn of
+    # the crossing's handshake (six to eight). The resets last one, two or three
+    # cycles, and iss_ready must stay low through each of them.
+    quiet = prog.pick(regs)
+    for step in range(12):
+        prog.idle(gap=1 + 4 * step)
+        prog.ring(2, write=1, data=1 | (rng.randrange(16) << 2) | (quiet << 6), block=False)
+        prog.core_reset(hold=1 + step % 3, after_write=True)
+        prog.idle()
+        other = prog.pick(regs, exclude=(quiet,))
+        prog.op(VADD, ew=rng.randrange(4), vd=prog.pick(regs, exclude=(quiet, other)), vs1=quiet, vs2=other)
+    prog.idle()
+    prog.status_reads([2, 0])
+
     prog.end()
 
 
diff -ruN a/rtl/top/vrf_issue.sv b/rtl/top/vrf_issue.sv
--- a/rtl/top/vrf_issue.sv
+++ b/rtl/top/vrf_issue.sv
@@ -200,8 +200,10 @@
 
     // Reset by the first stage of the tree, one edge ahead of everything
     // else, so no op is taken in the cycle the logic behind it enters reset.
+    // The second stage holds it low too, because after a one-cycle reset the
+    // first stage is released at the edge where the second first resets allow.
     always_ff @(posedge clk) begin
-        if (!rst_early_n) begin
+        if (!rst_early_n || !rst_n) begin
             iss_ready <= 1'b0;
         end else begin
             iss_ready <= allow && room && gap_clear;
diff -ruN a/rtl/top/vrf_rst.sv b/rtl/top/vrf_rst.sv
--- a/rtl/top/vrf_rst.sv
+++ b/rtl/top/vrf_rst.sv
@@ -2,8 +2,9 @@
 // synchronized on its own clock and registered once per destination (index
 // 0 to 3 for the slices, 4 for the mask partition, and the top), and every
 // destination registers it once more. The handshake resets are asserted only
-// while both resets are, so a lone reset of one domain never cuts a crossing
-// in flight.
+// when both resets are, so a lone reset of one domain never cuts a crossing
+// in flight. The ring side decides this for both ends of every crossing, and
+// the core side takes the decision through a synchronizer.
 module vrf_rst (
     input  logic       clk,
     input  logic       ring_clk,
@@ -22,8 +23,9 @@
 
     logic core_sync;
     logic ring_sync;
-    logic ring_on_core;
     logic core_on_ring;
+    logic both_ring;
+    logic [5:0] hs_hold;
     logic core_hs;
     logic ring_hs;
     logic top_hs_early_n;
@@ -46,20 +48,36 @@
         .q   (ring_sync)
     );
 
-    vrf_sync u_ring_on_core (
-        .clk (clk),
-        .d   (ring_sync),
-        .q   (ring_on_core)
-    );
-
     vrf_sync u_core_on_ring (
         .clk (ring_clk),
         .d   (core_sync),
         .q   (core_on_ring)
     );
 
-    assign core_hs = core_sync || ring_on_core;
-    assign ring_hs = ring_sync || core_on_ring;
+    // Handshake resets. Once asserted they stay asserted for at least six
+    // ring cycles, longer than a toggle in flight takes to return to its
+    // source, so each handshake starts again from rest. A decision made on
+    // each side alone could reset one end too briefly and leave two toggles
+    // circulating.
+    assign both_ring = !ring_sync && !core_on_ring;
+
+    always_ff @(posedge ring_clk) begin
+        if (both_ring || (hs_hold != '0 && !hs_hold[5])) begin
+            hs_hold <= {hs_hold[4:0], 1'b1};
+        end else begin
+            hs_hold <= '0;
+        end
+    end
+
+    assign ring_hs = !both_ring && (hs_hold == '0 || hs_hold[5]);
+
+    // The core side takes the registered decision, since the gates ahead of
+    // the register can glitch.
+    vrf_sync u_hs_on_core (
+        .clk (clk),
+        .d   (top_ring_hs_early_n),
+        .q   (core_hs)
+    );
 
     // Ring reset release, staggered along the ring. Each node leaves reset
     // when the first nibble that entered ring_in after the release reaches
diff -ruN a/scripts/mutant_equiv/cluster_env.sv b/scripts/mutant_equiv/cluster_env.sv
--- a/scripts/mutant_equiv/cluster_env.sv
+++ b/scripts/mutant_equiv/cluster_env.sv
@@ -52,27 +52,10 @@
         end
     end
 
-    // ring edges since the other reset was last asserted
-    reg  [3:0] core_apart;
-    reg  [3:0] ring_apart;
-
-    always @($global_clock) begin
-        if (!ring_rst_n) begin
-            core_apart <= 4'd0;
-        end else if (ring_rise && core_apart != 4'd15) begin
-            core_apart <= core_apart + 4'd1;
-        end
-        if (!rst_n) begin
-            ring_apart <= 4'd0;
-        end else if (ring_rise && ring_apart != 4'd15) begin
-            ring_apart <= ring_apart + 4'd1;
-        end
-    end
-
     // The clocks are asynchronous at 900 and 200 MHz, so four or five clk
     // edges fall in every ring period. At power-up both resets are asserted
-    // together for eight ring cycles, and after that each is asserted alone,
-    // which we take as eight ring cycles or more after the other one.
+    // together for eight ring cycles, and after that either one may be
+    // asserted or released at any time.
     always @* begin
         assume (clk_edges <= 3'd5);
         if (ring_seen && ring_rise) begin
@@ -80,9 +63,6 @@
         end
         if (ring_edges < 4'd8) begin
             assume (!rst_n && !ring_rst_n);
-        end else begin
-            assume (rst_n || core_apart >= 4'd8);
-            assume (ring_rst_n || ring_apart >= 4'd8);
         end
     end
 
diff -ruN a/tb/reset_pairs/huaihe_vrf_reset_pairs_tb.sv b/tb/reset_pairs/huaihe_vrf_reset_pairs_tb.sv
--- a/tb/reset_pairs/huaihe_vrf_reset_pairs_tb.sv
+++ b/tb/reset_pairs/huaihe_vrf_reset_pairs_tb.sv
@@ -0,0 +1,404 @@
+// Crossing handshakes after pairs of short resets (+only=N runs one pairing, +trace prints its loops)
+`timescale 1ns/100fs
+module huaihe_vrf_reset_pairs_tb;
+
+    localparam int CROSSINGS = 12;
+    localparam real CORE_PERIOD = 1.111;
+    localparam real RING_PERIOD = 5.0;
+
+    // The shared constraints bound every path between clk and ring_clk in
+    // either direction to 1111 ps (set_max_delay), so hold is only known to
+    // have settled at the destination that long after the source loaded it.
+    // A capture sooner can take a word in transition, so 1111 ps is the
+    // shortest load to capture allowed.
+    localparam real SETTLE_BOUND = 1.111;
+
+    logic         clk;
+    logic         ring_clk;
+    logic         rst_n = 1'b0;
+    logic         ring_rst_n = 1'b0;
+    logic         iss_valid = 1'b0;
+    logic         iss_ready;
+    logic [71:0]  iss_uop = '0;
+    logic         scl_valid;
+    logic [71:0]  scl_data;
+    logic         cmp_valid;
+    logic [7:0]   cmp_rob;
+    logic         cmp_retry;
+    logic [3:0]   ring_in = 4'h0;
+    logic [3:0]   ring_out;
+    logic [511:0] ldi_data = '0;
+    logic [63:0]  ldi_side = '0;
+    logic [511:0] ldo_data;
+    logic [63:0]  ldo_side;
+    logic         scan_en = 1'b0;
+    logic [46:0]  scan_in = '0;
+    logic [46:0]  scan_out;
+
+    huaihe_vrf dut (.*);
+
+    // Clocks, stopped and restarted for every pairing while both resets are
+    // held, with clk starting clk_phase after ring_clk. At 1111 ps against
+    // 5000 ps the phase would otherwise drift from one pairing to the next,
+    // and a failing pairing could not be run again on its own.
+    event realign;
+    real  clk_phase = 0.0;
+
+    initial forever begin
+        clk = 1'b0;
+        ring_clk = 1'b0;
+        fork
+            begin
+                #(clk_phase);
+                forever #(CORE_PERIOD / 2) clk = ~clk;
+            end
+            forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
+            @(realign);
+        join_any
+        disable fork;
+        #3;
+    end
+
+    // crossings, ctrl from ring_clk to clk at even indices, stat back at odd
+    logic [CROSSINGS-1:0]       dst_rst_n;
+    logic [CROSSINGS-1:0][15:0] hold;
+    logic [CROSSINGS-1:0][5:0]  loop;
+    string                      names [CROSSINGS];
+
+    // loop order: req, req meta, req stable, seen, ack meta, ack stable
+`define CROSSING(index, name, path) \
+    assign dst_rst_n[index] = path.dst_rst_n; \
+    assign hold[index] = path.hold; \
+    assign loop[index] = {path.req, path.u_req_sync.meta, path.u_req_sync.stable, \
+                          path.seen, path.u_ack_sync.meta, path.u_ack_sync.stable}; \
+    initial names[index] = name;
+
+    `CROSSING(0, "top ctrl", dut.u_ring.u_ctrl_cdc)
+    `CROSSING(1, "top stat", dut.u_ring.u_stat_cdc)
+    `CROSSING(2, "mask ctrl", dut.u_mask.u_ring.u_ctrl_cdc)
+    `CROSSING(3, "mask stat", dut.u_mask.u_ring.u_stat_cdc)
+    `CROSSING(4, "slice0 ctrl", dut.u_slice0.u_ring.u_ctrl_cdc)
+    `CROSSING(5, "slice0 stat", dut.u_slice0.u_ring.u_stat_cdc)
+    `CROSSING(6, "slice1 ctrl", dut.u_slice1.u_ring.u_ctrl_cdc)
+    `CROSSING(7, "slice1 stat", dut.u_slice1.u_ring.u_stat_cdc)
+    `CROSSING(8, "slice2 ctrl", dut.u_slice2.u_ring.u_ctrl_cdc)
+    `CROSSING(9, "slice2 stat", dut.u_slice2.u_ring.u_stat_cdc)
+    `CROSSING(10, "slice3 ctrl", dut.u_slice3.u_ring.u_ctrl_cdc)
+    `CROSSING(11, "slice3 stat", dut.u_slice3.u_ring.u_stat_cdc)
+
+    // window results
+    bit      checking = 1'b0;
+    bit      tracing = 1'b0;
+    realtime origin;
+    realtime last_load [CROSSINGS];
+    realtime shortest [CROSSINGS];
+    realtime overall [CROSSINGS];
+    int      captures [CROSSINGS];
+    int      early [CROSSINGS];
+    int      faults [CROSSINGS];
+    realtime first_fault [CROSSINGS];
+    logic [5:0] fault_loop [CROSSINGS];
+
+    // A source loads hold whenever req toggles, and a reset clears both, so
+    // a load shows as a change of req or of hold. A destination out of reset
+    // captures whenever seen toggles.
+    logic [CROSSINGS-1:0]       req_last;
+    logic [CROSSINGS-1:0]       seen_last;
+    logic [CROSSINGS-1:0][15:0] hold_last;
+    logic [CROSSINGS-1:0]       dst_running;
+
+    always @(loop or hold) begin
+        logic [5:0] state;
+        realtime    gap;
+
+        for (int c = 0; c < CROSSINGS; c++) begin
+            state = loop[c];
+            if (state[5] !== req_last[c] || hold[c] !== hold_last[c]) begin
+                last_load[c] = $realtime;
+            end
+            if (state[2] !== seen_last[c] && checking && dst_running[c]) begin
+                gap = $realtime - last_load[c];
+                captures[c]++;
+                if (gap < shortest[c]) begin
+                    shortest[c] = gap;
+                end
+                if (gap < SETTLE_BOUND) begin
+                    early[c]++;
+                end
+            end
+            req_last[c] = state[5];
+            seen_last[c] = state[2];
+            hold_last[c] = hold[c];
+        end
+    end
+
+    // Sampled in the active region of the edge, so every register still
+    // holds its value from before the edge. With one transfer in flight the
+    // loop holds the new level from req up to the wave front and the old
+    // level behind it, so at most one of the five links from req to the
+    // synchronized ack differs, and at most two neighbours around the whole
+    // loop. Counting only around the whole loop would pass a pulse of two
+    // transfers inside the loop, such as 000010.
+    task automatic sample(input bit ring_edge);
+        logic [5:0] state;
+        logic [4:0] differ;
+
+        for (int c = 0; c < CROSSINGS; c++) begin
+            state = loop[c];
+            if ((c % 2 == 0) != ring_edge) begin
+                dst_running[c] = dst_rst_n[c] === 1'b1;
+            end
+            // Icarus miscounts $countones of an expression, so the
+            // neighbours' differences go through a variable first.
+            differ = state[5:1] ^ state[4:0];
+            if (checking && ($isunknown(state) || $countones(differ) > 1)) begin
+                if (faults[c] == 0) begin
+                    first_fault[c] = $realtime;
+                    fault_loop[c] = state;
+                end
+                faults[c]++;
+            end
+        end
+
+        if (tracing) begin
+            $write("%9.4f %s", $realtime - origin, ring_edge ? "ring" : "core");
+            for (int c = 0; c < CROSSINGS; c++) begin
+                $write(" %b", loop[c]);
+            end
+            $write("\n");
+        end
+    endtask
+
+    always @(posedge clk) sample(1'b0);
+    always @(posedge ring_clk) sample(1'b1);
+
+    // pairings, offset is the start of the core pulse after the start of the ring pulse in ns
+    localparam int PHASES = 5;
+    localparam int INNER_LENGTHS = 3;
+
+    int    inner_lengths [INNER_LENGTHS] = '{1, 3, 6};
+
+    string kinds [$];
+    int    ring_cycles [$];
+    int    core_cycles [$];
+    real   offsets [$];
+    real   phases [$];
+    int    failed = 0;
+    int    run = 0;
+    int    only = -1;
+    int    trace_index = -1;
+    string summary;
+
+    task automatic add(input string kind, input int ring_length, input int core_length, input real offset,
+                       input int phase);
+        kinds.push_back(kind);
+        phases.push_back(phase * CORE_PERIOD / PHASES);
+        ring_cycles.push_back(ring_length);
+        core_cycles.push_back(core_length);
+        offsets.push_back(offset);
+    endtask
+
+    task automatic open_window();
+        for (int c = 0; c < CROSSINGS; c++) begin
+            shortest[c] = 1.0e9;
+            captures[c] = 0;
+            early[c] = 0;
+            faults[c] = 0;
+        end
+        checking = 1'b1;
+    endtask
+
+    // one line per failing window, empty when it passed
+    function automatic string judge(input string title);
+        string seen;
+        string found [CROSSINGS];
+        string group;
+
+        for (int c = 0; c < CROSSINGS; c++) begin
+            if (shortest[c] < overall[c]) begin
+                overall[c] = shortest[c];
+            end
+            found[c] = "";
+            if (faults[c] != 0) begin
+                found[c] = $sformatf(" loop %b at %.3f ns in %0d samples,", fault_loop[c], first_fault[c] - origin,
+                                     faults[c]);
+            end
+            if (captures[c] == 0) begin
+                found[c] = {found[c], " no capture"};
+            end else if (found[c] != "" || early[c] != 0) begin
+                found[c] = {found[c], $sformatf(" %0d of %0d captures under %0d ps, shortest %0d ps", early[c],
+                                                captures[c], $rtoi(SETTLE_BOUND * 1000.0 + 0.5),
+                                                $rtoi(shortest[c] * 1000.0 + 0.5))};
+            end
+        end
+
+        // crossings that saw the same are named together
+        seen = "";
+        for (int c = 0; c < CROSSINGS; c++) begin
+            if (found[c] != "") begin
+                group = names[c];
+                for (int other = c + 1; other < CROSSINGS; other++) begin
+                    if (found[other] == found[c]) begin
+                        group = {group, ", ", names[other]};
+                        found[other] = "";
+                    end
+                end
+                seen = {seen, "; ", group, ":", found[c]};
+            end
+        end
+        if (seen == "") begin
+            return "";
+        end
+        return {title, seen};
+    endfunction
+
+    // A full reset of both domains first, the same for every pairing, then
+    // the first pulse 22 ring cycles after its release and a window of 10
+    // ring cycles from 30 ring cycles after both pins are high again. The
+    // handshake loops repeat every 6 ring cycles, so a first pulse 40 ring
+    // cycles after the release would meet them in the same place. Times in
+    // the lines are from the start of the first pulse.
+    task automatic run_pairing(input int index);
+        string   title;
+        string   line;
+        string   baseline;
+        realtime released;
+        realtime ring_start;
+        realtime core_start;
+
+        title = $sformatf({"pairing %0d (%s: ring %0d ring cycles, core %0d clk cycles from %+.2f ns,",
+                           " clk %0d ps after ring_clk)"}, index, kinds[index], ring_cycles[index],
+                          core_cycles[index], offsets[index], $rtoi(phases[index] * 1000.0 + 0.5));
+
+        rst_n = 1'b0;
+        ring_rst_n = 1'b0;
+        clk_phase = phases[index];
+        #1;
+        -> realign;
+        #3;
+        #(12 * RING_PERIOD);
+        rst_n = 1'b1;
+        ring_rst_n = 1'b1;
+        released = $realtime;
+
+        ring_start = released + 22 * RING_PERIOD + (offsets[index] < 0.0 ? -offsets[index] : 0.0);
+        core_start = ring_start + offsets[index];
+        origin = ring_start < core_start ? ring_start : core_start;
+
+        // undisturbed handshakes before the pulses
+        #(16 * RING_PERIOD);
+        open_window();
+        #(5 * RING_PERIOD);
+        checking = 1'b0;
+        baseline = judge({title, " before the pulses"});
+
+        tracing = index == trace_index;
+        fork
+            begin
+                #(ring_start - $realtime);
+                ring_rst_n = 1'b0;
+                #(ring_cycles[index] * RING_PERIOD);
+                ring_rst_n = 1'b1;
+            end
+            begin
+                #(core_start - $realtime);
+                rst_n = 1'b0;
+                #(core_cycles[index] * CORE_PERIOD);
+                rst_n = 1'b1;
+            end
+        join
+
+        #(30 * RING_PERIOD);
+        open_window();
+        #(10 * RING_PERIOD);
+        checking = 1'b0;
+        tracing = 1'b0;
+        line = judge(title);
+
+        run++;
+        if (baseline != "") begin
+            $display("FAIL %s", baseline);
+        end
+        if (line != "") begin
+            $display("FAIL %s", line);
+        end
+        if (baseline != "" || line != "") begin
+            failed++;
+        end
+    endtask
+
+    // Every pairing runs at one of five phases of clk against ring_clk. A
+    // sweep takes them in turn, and a second pass of the same sweep starts
+    // two phases later, so a band of failing offsets meets every phase. The
+    // reported case runs at all five.
+    initial begin
+        for (int phase = 0; phase < PHASES; phase++) begin
+            add("reported", 9, 3, 37.5, phase);
+        end
+
+        for (int pass = 0; pass < 2; pass++) begin
+            // ring pulse 0 to 17 ns into a core pulse
+            for (int step = 0; step <= 34; step++) begin
+                add("ring inside core", 1, 20, -0.5 * step, (step + 2 * pass) % PHASES);
+            end
+
+            // ring pulse, then a core pulse 0.5 to 20 ns after its end
+            for (int step = 1; step <= 40; step++) begin
+                add("ring then core", 2, 2, 2 * RING_PERIOD + 0.5 * step, (step + 2 * pass) % PHASES);
+            end
+
+            // core pulse, then a ring pulse 0.5 to 20 ns after its end
+            for (int step = 1; step <= 40; step++) begin
+                add("core then ring", 2, 2, -(2 * CORE_PERIOD + 0.5 * step), (step + 2 * pass) % PHASES);
+            end
+        end
+
+        // core pulse of 1, 3 or 6 cycles 0 to 41.5 ns into a ring pulse
+        foreach (inner_lengths[length]) begin
+            for (int step = 0; step <= 83; step++) begin
+                add("core inside ring", 9, inner_lengths[length], 0.5 * step, (step + 2 * length) % PHASES);
+            end
+        end
+
+        foreach (overall[c]) begin
+            overall[c] = 1.0e9;
+        end
+        void'($value$plusargs("only=%d", only));
+        if ($test$plusargs("trace")) begin
+            trace_index = only;
+        end
+
+        $display("%0d pairings, loop bits req, req meta, req stable, seen, ack meta, ack stable", kinds.size());
+
+        // watchdog, at about twice the time the pairings take
+        fork
+            begin
+                #(kinds.size() * 800.0);
+                $display("RESET PAIRS FAIL: watchdog at %.0f ns, %0d pairings run", $realtime, run);
+                $finish(0);
+            end
+        join_none
+
+        foreach (kinds[index]) begin
+            if (only < 0 || index == only) begin
+                run_pairing(index);
+            end
+        end
+
+        summary = "shortest load to capture:";
+        for (int c = 0; c < CROSSINGS; c++) begin
+            summary = {summary, $sformatf(" %s %0d ps", names[c], $rtoi(overall[c] * 1000.0 + 0.5))};
+            if (c < CROSSINGS - 1) begin
+                summary = {summary, ","};
+            end
+        end
+        $display("%s", summary);
+        if (run != 0 && failed == 0) begin
+            $display("RESET PAIRS PASS: %0d pairings, 12 crossings each", run);
+        end else begin
+            $display("RESET PAIRS FAIL: %0d of %0d pairings", failed, run);
+        end
+        $finish(0);
+    end
+
+endmodule
diff -ruN a/tests/cases/core_reset.hex b/tests/cases/core_reset.hex
--- a/tests/cases/core_reset.hex
+++ b/tests/cases/core_reset.hex
@@ -504,4 +504,69 @@
 3000000b000011000000000000000000
 40010000000000000000000000000000
 40010000000000000000000000000000
+3000000a00001200000000000000165d
+50010002000001000000000000000000
+40010000000000000000000000000000
+100100000011002600520000056ca501
+40050000000000000000000000000000
+3000000a00001200000000000000165d
+50010002000002000000000000000000
+40010000000000000000000000000000
+100100000010002e00540000152cc701
+40090000000000000000000000000000
+3000000a000012000000000000001645
+50010002000003000000000000000000
+40010000000000000000000000000000
+10010000001000c20056000008acb2c1
+400d0000000000000000000000000000
+3000000a000012000000000000001679
+50010002000001000000000000000000
+40010000000000000000000000000000
+10010000001000ec00580000002c9c41
+40110000000000000000000000000000
+3000000a00001200000000000000164d
+50010002000002000000000000000000
+40010000000000000000000000000000
+1001000000100084005a000006aca241
+40150000000000000000000000000000
+3000000a000012000000000000001665
+50010002000003000000000000000000
+40010000000000000000000000000000
+10010000001000a4005c000000accec1
+40190000000000000000000000000000
+3000000a000012000000000000001665
+50010002000001000000000000000000
+40010000000000000000000000000000
+1001000000110042005e00000f6c8081
+401d0000000000000000000000000000
+3000000a000012000000000000001641
+50010002000002000000000000000000
+40010000000000000000000000000000
+10010000001000fe00600000022ca3c1
+40210000000000000000000000000000
+3000000a000012000000000000001665
+50010002000003000000000000000000
+40010000000000000000000000000000
+100100000010005200620000122cb981
+40250000000000000000000000000000
+3000000a000012000000000000001645
+50010002000001000000000000000000
+40010000000000000000000000000000
+100100000011008a00640000036c8881
+40290000000000000000000000000000
+3000000a000012000000000000001661
+50010002000002000000000000000000
+40010000000000000000000000000000
+10010000001000cc0066000004ecb2c1
+402d0000000000000000000000000000
+3000000a000012000000000000001641
+50010002000003000000000000000000
+40010000000000000000000000000000
+10010000001000dc00680000082ca901
+40010000000000000000000000000000
+402d0000000000000000000000000000
+3000000b00000a000000000000000000
+3000000b000008000000000000000000
+40010000000000000000000000000000
+40010000000000000000000000000000
 00000000000000000000000000000000
