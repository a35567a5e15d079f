Routing of the top
==================

The top was taken from synthesis against the routed partitions' views
through the clock tree, global routing and detailed routing with
``make huaihe_vrf-gds``. Global routing ran on four threads, detailed routing
on eight.

Congestion at the first outline
-------------------------------

With the first outline (a 5.4 um gap beside the mask partition, a 10.8 um
channel, die 317.1 x 198.2 um), global routing of the placed and clock-tree
database had not converged after 26 of 30 extra iterations and 32 minutes.
A probe of five iterations on the same database gave

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              573573        143631           25.04%             4 /  0 / 997
    M4              627126        156197           24.91%             4 /  0 / 1203
    Total          3472615        874980           25.20%            12 /  5 / 2751

The congestion report put the overflow in three places. At the channel's
west mouth (x 55 to 80 um) the mask partition's byte-enable and compare
wires leave a 28 um band of pins on its east edge and must turn into the
10.8 um channel beside the west-to-east commands. Most edges there had no
capacity left at all. Four nets ran across slice 2 and one across slice 0,
where the top owns no horizontal layer, because the channel was full. At
the spine's south end, 2,500 BUFx2 hold buffers stood on the inputs of the
load-return bus in a 40 x 12 um area at full density.

The hold buffers come from the port budgets. Each input is held to a
minimum delay of 0 against the mean clock arrival, and with 5% derates on a
480 ps clock path to the reference register and to the capturing one, and
no reconvergence credit between them, each input needs some 50 ps at the
fast corner. Hold repair may now use the kit's delay cells, which the
platform's list bars, and took 1,218 HB4 cells there in place of 2,500
BUFx2.

The fixes were a 10.8 um gap beside the mask partition and an 11.88 um
channel (both under the 12 um limit, die 322.7 x 201.7 um), no rows in the
strips between the slices and the die's north and south edges, fewer M7
straps over the spine, and clock-tree leaves within 20 um. Global routing
then ended in 4 minutes:

::

    Total          3777522        894091           23.67%             0 /  0 /  0

which is the congestion map with no overflow of review row R10.

Detailed routing failed
-----------------------

Detailed routing of that database stopped in its first iteration:

::

    [ERROR DRT-0255] Maze Route cannot find path of net perm_res\[363\] in
    worker of routeBox ( 171570 47880 ) ( 175560 51870 ).

Each such net ends on a spine-side pin of slice 2 or slice 3, the two that
are mirrored about x. The slice's M4 and M6 tracks start 12 and 16 nm above
its edge, and its height is a multiple of 48 nm and 32 nm past a multiple
of 64 nm, so once mirrored no shift puts both layers' pins on the top's
tracks. Placement had left 189 of the 401 pins of each slice off them. The slice
now places all its spine-side pins on M4, and the top shifts the mirrored
slices so that those land on its M4 tracks.

Global routing also left long links unbuffered. About 500 two-pin nets run
from the west column to the far slices or the spine, and repair buffers a
net along its Steiner tree, which for these crosses the mask partition or a
slice. One scan input crossed the die behind a single buffer with a slew of
2.2 ns (-497 ps of setup in functional mode, where the scan flops still
check SI), and 135 pins were over the 320 ps slew limit.

A trial in a second work area put repeaters at most 60 um apart along the
channel's centre line on every such link (1,396, then 1,161 with the first
one inside the channel), with repair keeping a fifth of the slew limit in
hand. Global routing then overflowed at the channel's entrance, x 68 to 77
um, where those repeaters and the slices' channel-edge pins meet:

::

    558 entries, total overflow 785 (after 10 iterations)
    (60, 100, 'H') 347
    (60, 80, 'H') 309

and setup at the clock tree fell from -15 to -47 ps. The repeaters were
taken out again, so the main run keeps the flow that routed globally without
overflow, and the long links are left to repair after routing.

First full pass
---------------

The slice was routed again with its spine-side pins on M4 (the run record
"Routing of the partitions"), and the top was built against its views from
synthesis on. Two more causes showed on the way. The wire from the clock
tree to the clock pin of ``u_slice1`` came out at 289 ps with global
routing, against about 200 ps in the estimate of the tree, because clock
nets could use M4. They now route on M5 to M7, as the estimate assumes,
which took hold at the slice inputs from -99 to -82 ps. Repair after global
routing then met some 2,000 slice inputs short of hold, and placed about 20
buffers a minute with incremental routing, which would have taken hours. It
now repairs setup only, with a hold margin of -200 ps, and the crossbar
setup, -183 ps with global-route parasitics, was repaired there.

Detailed routing was stopped after eight iterations:

::

    Number of violations = 21494, 8382, 8560, 2566, 1838, 1536, 1485, ..., 1282

Most of the rest lie at the spine's centre, where the crossbar, the middle
station and the load-return bus meet, and at its two ends under the bus's
pins. The flow's own drop report stopped on the bottom row, whose ground
rail lies on the die's edge (PSM-0069), so the final report now leaves drop
to sign-off.

The sign-off run of that layout (``signoff run signoff/huaihe_vrf.toml -j 8
--record``) passed lock, rebuilt, placement, size, design, equivalence,
parasitics, corners, bench, gate-level simulation, macros, power, coverage,
constraints, exceptions, sdc and rtl, and failed:

::

    FAIL  structure    constant_output: scl_data[71]
    FAIL  grid         connected/VSS: 171 pins and shapes are cut off
    FAIL  electrical   slew/func/SS: 3008 pins over; worst wire6895/A 1.274 ns
    FAIL  slack        setup/func/SS: -0.42746 ns, scan_in[40] to u_slice3/scan_in[1]
                       hold/func/FF: -0.046165 ns, iss_uop[3] to u_issue.da_write_mask
    FAIL  crossings    unlisted/func: 4 crossings with no [[crossing]] entry
    FAIL  clocks       port_skew/func/SS/clk: 0.086664 ns, 90 of 1507 port registers over
    FAIL  ir           drop/VDD: 7.4279 %, 52 mV at u_slice3; drop/VSS: not in one piece
    FAIL  routing      33 rule items; 42 shorts among the bus's entry pins
    FAIL  lvs          shorts and opens as in routing and grid
    FAIL  drc          23,381 markers, 23,164 of them V6.S.1-2-3 (45 nm)
    FAIL  levels       vrf_slice: its own run says FAIL
    SIGNOFF FAIL huaihe_vrf (not signed off): 19 passed; failed: structure,
      crossings, grid, routing, ir, drc, lvs, slack, clocks, electrical, levels

Almost all DRC markers are V6 spacing in the via stacks that join the M2
rails of the top grid to its M7 straps. That connection uses the default
cut pitch of pdngen, where the M6 to M7 connections of the partitions use
0.078 um. Bench,
gate-level simulation, coverage (100% of lines and branches), mutants (30 of
30, 18 of 20 in control) and power (427 mW) passed.

The structure and crossings misses were entries missing from the
configuration: ``scl_data[71]`` is 0 by the interface, and the reset
synchronizers of ``vrf_rst`` had no ``[[crossing]]``. Both were added after
the run. The others stand in ``signoff/pending`` with their figures.

The project's own checks ran on the same layout. The scan shift passed
through all 47 chains of the top (55 to 560 flops, 4,000 flops of the top
itself and the partition chains through their ports). Flat timing with the
netlists and parasitics of both levels gave the following, with the scan
inputs as the worst setup paths:

::

    flat_timing: func SS setup WNS -661.8 ps TNS -27465.0 ps, hold WNS -34.1 ps
    flat_timing: func SS across partition boundaries: setup -661.8 ps, hold -11.4 ps
    flat_timing: func FF setup WNS -425.7 ps, hold WNS -30.5 ps
    flat_timing: shift SS setup WNS 818.0 ps, hold WNS -34.1 ps

The clock report gave an insertion delay of 624 to 812 ps on ``clk`` (skew
189 ps) and 71.8% of the core covered by cells and partitions. The SLVT
share was 10.5% of the top cells. The same runs give the worst slack
through the functional ports of each partition, which the plan lists in its
section on partition ports. The budgets hold inside the partitions. The
inputs of the east slices miss setup by up to 269 ps over the long links,
and the outputs of the west slices miss hold by up to 11.4 ps at the
crossbar.
