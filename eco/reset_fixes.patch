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
