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

Final figures
-------------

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
in control logic. Both runs used ``-j 6`` or ``-j 4`` and ``--record``; the
layouts are those of the table above.

The scan shift simulation of the routed mask partition passed with all
seven chains (the run record "Scan chains and the shift simulation").
