Scan chains and the shift simulation
====================================

Scan was inserted in both partitions by the project's odb scripts (every
plain flop swapped for its SDFH twin after the floorplan, chains stitched by
location after global placement) and flushed with ``scripts/scan_shift.py``
on the placed databases: the gate netlist written from the database, cell
models from the kit's Liberty, a pseudo-random pattern through every chain
at once in shift mode with both clocks at 10 ns.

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
top's scan ports grew from 46 to 47; the RTL, the interface and the
constraints were changed to match. The rerun of the mask partition with
seven chains had not finished at this record's commit.

The check was seen to fail on a chain list with one flop removed from slice
chain 3 (``tests/cases/scan_chains_short.json``):

::

    FAIL chain 3 ...: netlist order differs from the list at flop 200 (402 in
    the netlist, 401 listed); scan_out is scan_in 402 cycles later, not
    inverted (expected 401 cycles later, inverted)

and on a scratch netlist with four flops moved to the other clock, each of
which showed as a one-cycle error.
