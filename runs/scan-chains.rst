Scan chains and the shift simulation
====================================

Scan was inserted in both partitions by the project's odb scripts (each
plain flop swapped for its SDFH twin after the floorplan, chains stitched by
location after global placement). The placed databases were then flushed
with ``scripts/scan_shift.py``. It simulates the gate netlist written from
the database, with cell models from the Liberty of the kit, and shifts a
pseudo-random pattern through all chains at once in shift mode with both
clocks at 10 ns.

=============  ==========================================  =========  ========
Level          Chains (flops)                              Cycles     Verdict
=============  ==========================================  =========  ========
``vrf_slice``  401, 401, 401, 402, 401, 401, 402 on clk;   904        pass
               80 on ring_clk
``vrf_mask``   605, 606, 606, 606, 606 on clk;             1,312      FAIL
               55 on ring_clk
=============  ==========================================  =========  ========

The slice's 2,889 flops were all on a chain and every chain shifted with its
length, inversion and clock as listed. The mask partition shifted correctly
but five of its chains exceeded the specification's 600 flops:

::

    FAIL chain 0 ...: 605 flops, above 600

It has 3,029 flops on ``clk``, which five chains cannot hold. The mask
partition now has six chains on ``clk`` and one on ``ring_clk``, and the
top's scan ports grew from 46 to 47. The RTL, the interface and the
constraints were changed to match.

The check was seen to fail on a chain list with one flop removed from slice
chain 3 (``tests/cases/scan_chains_short.json``):

::

    FAIL chain 3 ...: netlist order differs from the list at flop 200 (402 in
    the netlist, 401 listed); scan_out is scan_in 402 cycles later, not
    inverted (expected 401 cycles later, inverted)

and on a scratch netlist with four flops moved to the other clock, each of
which showed as a one-cycle error.

Mask partition with seven chains
--------------------------------

The rebuilt mask partition was flushed on its routed database
(``6_final.odb``) with ``make scan-shift-vrf_mask``, four threads:

::

    pass chain  0 scan_in[0] -> scan_out[0] on clk: 504 flops
    pass chain  5 scan_in[5] -> scan_out[5] on clk: 505 flops
    pass chain  6 scan_in[6] -> scan_out[6] on ring_clk: 55 flops
    scan shift vrf_mask: pass, 7 of 7 chains pass; 3084 of 3084 flops of
    the level on chains; lengths 55 to 505; 1110 cycles on each clock; 18 s

================  ==============================  ==============================
``vrf_mask``      Five chains on ``clk``          Six chains on ``clk``
================  ==============================  ==============================
Database          placed (``3_place.odb``)        routed (``6_final.odb``)
Chains (flops)    605, 606, 606, 606, 606 on      504, 505, 505, 505, 505, 505
                  clk; 55 on ring_clk             on clk; 55 on ring_clk
Longest chain     606                             505
Cycles            1,312                           1,110
Verdict           FAIL                            pass
================  ==============================  ==============================

All 3,084 flops are on a chain, none of them twice, and each chain shifted
with its length, inversion and clock. The run took 18 s, of which 14 s was
the Verilator build.

The routed slice was flushed the same way (``make scan-shift-vrf_slice`` on
its ``6_final.odb``) and passed: eight of eight chains, 401 to 402 flops on
``clk`` and 80 on ``ring_clk``, all 2,889 flops, 904 cycles, 36 s. The
chains of the top, and the partition chains through its ports, were later
flushed on the routed top and passed on all 47 chains (scan-3 in
``runs/runs.csv``, the run record "Routing of the top").
