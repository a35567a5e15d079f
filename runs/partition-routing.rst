Routing of the partitions
=========================

Both partitions were taken from placement through scan insertion, the clock
tree, global and detailed routing, GDS and the three timing views with
``make vrf_slice-views`` and ``make vrf_mask-views``, and then through a whole
``signoff run`` in both modes. Detailed routing used eight threads, the other
stages four.

First routes
------------

The mask partition routed clean at its first try. The slice's first routed
database passed timing, DRC and LVS, and failed two items:

::

    FAIL  ir     drop/VDD: 0.62243 % (at most 0.5), 4.36 mV at
                 clkbuf_macro_u_regfile_g_bank_3__g_macro_3__u_sram_u_macro
    FAIL  clocks slew/func/TT: 61.78 ps (at most 60),
                 u_pipe.g_stage[2].value[42]$_DFF_P_/CLK; 5 of 2889 pins over

The drop sat at the clock buffers that ``cts_post.tcl`` places for the
macros' clock pins, each in the row ends beside a macro, which reach an M5
strap from one side only. The macros themselves draw several milliwatts
each through the M5 straps that cross them. The fixes were M5 straps every
2.7 um in the core grid, M5 straps every 0.72 um over the macros (more vias
to M6), and the macro clock buffers placed 2 um away from the macro's side.
The slow leaf came from a sink cluster that spread over 20 um of the
datapath. The tree now keeps clusters within 15 um
(``-sink_clustering_max_diameter 15``).

Figures of the first routes
---------------------------

=========================  ==============  ==============
Figure                     ``vrf_slice``   ``vrf_mask``
=========================  ==============  ==============
Die (um)                   107.1 x 90.7    44.9 x 84.2
Utilization                57.8%           64.6%
Cells placed               26,636          11,175
Setup slack, func SS       +21.7 ps        +13.1 ps
Hold slack, func FF        +5.1 ps         +5.9 ps
Clock latency, SS          305 ps          277 ps
Port skew (limit 55.5 ps)  53.4 ps         21.7 ps
Clock slew, TT (limit 60)  38.3 ps         48.8 ps
Static IR drop (0.5%)      0.467%          0.165%
Router violations, DRC     0, 0            0, 0
Power, workload            103.5 mW        2.02 mW
=========================  ==============  ==============

The slice's power is mostly its 16 register-file macros (95.7 mW), whose
view is typical only, so power and drop are estimates. Both partitions
passed placement, grid, routing, DRC, LVS, parasitics, slack, clocks,
electrical, constraints, crossings and equivalence. The slice's port skew
is within 2 ps of its limit, with the operand hit registers the earliest.

A first whole run of each partition failed outside the layout. The slice's
gate-level runs of ``core_reset`` failed while the bench's reset test was
being extended under it, and the mask partition failed its mutant check
(83.3% against 85%) and its design check (the register-file macro, which its
bench builds, was not listed). With the extended bench (the run record
"Mutants") and the macro listed, the runs recorded in ``runs/signoff.csv``
gave

::

    SIGNOFF PASS vrf_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record
    SIGNOFF PASS vrf_mask: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record

with mutants at 93.3% (slice) and 100% (mask) of 30, and 95% and 80% of 20
in control logic. Both runs used ``-j 6`` or ``-j 4`` and ``--record``, on
the layouts of the table above.

Second route of the slice
-------------------------

The top's detailed router could not reach the spine-side pins of the two
mirrored slices (the run record "Routing of the top"), so the slice was
placed and routed again with all those pins on M4. Its layout then missed
the clock checks, one way or another, in three attempts:

=========================================  ==============  ===============
Attempt                                    Port skew, SS   Clock slew, TT
=========================================  ==============  ===============
M4 pins, leaf clusters within 15 um        56.0 ps         64.8 ps, 9 pins
Leaf clusters within 10 um                 62.3 ps         pass
ECO: a buffer ahead of the clock pins of   not measured    not measured
three port registers, then every net
routed again
=========================================  ==============  ===============

The limit on port skew is 55.5 ps, and in both measured attempts a single
register went over it, ``be_ex[11]``, which stands next to the clock port
and gets its clock 62 ps before the mean. The tree's estimates before
routing put every port register within 16 ps of the mean, so the clock-tree
stage cannot see it. The ECO found the register and two others more than
40 ps early on the routed database and delayed each by one BUFx2, but its
global and detailed routing from scratch gave other wires than the flow's,
and its sign-off run failed setup by 4.9 ps, hold by 12.5 ps and slew by
4 ps before the clock check was reached. It was taken out again, and the
slice stands at the second attempt, which the top was built against. That
layout's sign-off run gave

::

    FAIL  clocks  port_skew/func/SS/clk: 0.062264 ns (at most 0.05555),
          be_ex[11]$_DFF_P_/CLK at 0.2542, mean 0.3164
    FAIL  ir      drop/VDD: 0.54514 % (at most 0.5), 3.82 mV at
          clkbuf_2_0_0_clk_regs (36.504, 53.73)
    SIGNOFF FAIL vrf_slice (not signed off): 25 passed; failed: ir, clocks

with setup at +29.6 ps, hold at +0.9 ps, clock slew 55.2 ps, 58.1%
utilization and 103.6 mW. The smaller leaf clusters brought stronger leaf
buffers, and the drop peaks at one of them. The grid around it has not been
traced yet. Both misses are listed in ``signoff/pending``. The sign-off
passes of the first routes above no longer describe the slice.

The scan shift simulation of the routed mask partition passed with all
seven chains (the run record "Scan chains and the shift simulation").

Third route of the slice
------------------------

The two misses were traced to their causes, and the spine pins were spread
for the top in the same run.

*Port skew.* ``be_ex[11]`` is not beside the clock port (clk enters at
(2.9, 0), the register sits at (75.0, 44.3)). The tree builder had left
clusters of one register hanging on level-2 branch nets, one buffer short
of the leaves, and ``be_ex[11]``, ``stage_be[14]`` and ``stage_be[77]`` sat
on such a net about 60 ps early. The flow's own estimate after the tree
already showed -55.9 ps for it, against -62.3 ps routed, so the earlier
finding that the tree saw only 16 ps did not hold. ``slice_cts_post.tcl``
now moves every register on a branch net to the nearest leaf buffer of
that branch (six registers in this run) before ``cts_post.tcl``.

*Drop.* Rows stop 2 um short of each macro, and an M5 strap that falls in
that gap meets no rail, so beside macro columns 1 and 3 the row ends were
fed from one side, 1.6 to 1.8 um away. ``clkbuf_2_0_0`` and
``clkbuf_2_1_0`` (both BUFx12) stood on one such rail. ``slice_pdn.tcl``
adds a strap pair 0.25 um inside any row end beside a macro with no pair
within 0.8 um (four pairs).

*Hold.* Repair aims 20 ps above zero (10 before), because flat timing reads
hold inside the slice 4 to 6 ps worse than the slice alone. This cost
about 2,700 more hold buffers and two points of utilization.

*Spine pins.* With the whole east edge open, the pin placer still put 52
pins in 5 um. ``slice_pins.tcl`` now deals the 401 pins evenly over the M4
tracks of the core height (23 or 24 in 5 um).

*Global routing.* The router's first pass sent one branch clock net on a
detour, which read 90 ps at FF during repair, and hold repair padded the
byte-enable inputs for it, leaving setup at -2 ps once the net was routed
again. ``slice_grt_post.tcl`` runs a setup-only pass once routing has
settled (15 cells resized). Why the first pass takes the detour was not
found.

=========================  ==================  ==================
``vrf_slice``              second route        third route
=========================  ==================  ==================
Port skew, SS / TT / FF    62.3 / 48.2 / 40.1  25.3 / 22.6 / 21.4
Clock slew, TT             55.2 ps             50.5 ps
Drop, VDD                  0.545%              0.467%
Drop, VSS                  0.433%              0.433%
Setup, func SS             +29.6 ps            +20.8 ps
Hold, func FF              +0.9 ps             +15.0 ps
Utilization                58.1%               60.3%
Cells (hold buffers)       26,937 (1,279)      29,597 (3,976)
Router violations, DRC     0, 0                0, 0
Power                      103.6 mW            103.7 mW
=========================  ==================  ==================

The drop now peaks at a macro (3.27 mV against 3.5 mV). The sign-off run
(``signoff run signoff/vrf_slice.toml -j 6 --record``) passed each check
and failed only on the two pending rows, which now matched nothing. With
the rows removed the slice was run again (``runs/signoff.csv``). Scan shift
passed on all eight chains, and the floorplan, flow and early sign-off
checks passed.
