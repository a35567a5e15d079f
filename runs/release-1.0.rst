Release 1.0
===========

Release 1.0 of Huaihe-VRF is commit 2de89ff. Its layout is that of run
clean-4, one ``make signoff`` from a clean checkout of commit 50acbb4. The
commits from 50acbb4 to 2de89ff change the testbench, the run programs, the
own checks' scripts, the documents and the run records, and add the
hand-off, bus-plan and mutant-equivalence scripts. None of them changes a
file in ``rtl/``, ``models/`` or ``flow/``, or a sign-off configuration, so
the stages of the flow have the same inputs at both commits and clean-4's
databases stand for 2de89ff.

Sign-off
--------

``make signoff`` on the clean checkout of 50acbb4 ran as one call from 19:21
to 22:25 and exited with 0. ``signoff run --release`` then ran on each level
at 2de89ff, on the same databases, from a checkout beside the locked limits,
so that the lock check compared them.

============  =====================  =====================
Level         make signoff, 50acbb4  --release, 2de89ff
============  =====================  =====================
vrf_slice     SIGNOFF PASS           SIGNOFF PASS (28)
vrf_mask      SIGNOFF PASS           SIGNOFF PASS (27)
huaihe_vrf    SIGNOFF PASS           SIGNOFF PASS (31)
============  =====================  =====================

The release runs ended with these lines (the brackets above give the checks passed)::

    SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vrf_mask: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS huaihe_vrf: 31 passed; not applicable: frozen, antenna, faults

The lock check passed at every level, as did the record check against
``runs/signoff.csv`` and, at the top, the levels and goals checks (outline
65,086 um2, aspect 1.60). The top's figures are setup +46.6 ps, hold
+9.75 ps, drop 2.27% and power 427.5 mW, the same as in clean-4.

A first set of release runs at 0536bfa failed the record check at both
partitions, and the top's run was stopped. The testbench of that commit
prints six figures of the latency run that ``runs/signoff.csv`` did not hold
yet. They were recorded by ``signoff run --only bench --record`` on each
level, and the release runs were repeated at 2de89ff.

Own checks
----------

``make own-checks`` passed within clean-4. It ran again at 2de89ff on the
same databases, with the flat timing script that also writes the port
slacks, and passed again (``own-checks: pass``, exit 0).

==========================  ==================================================
Check                       Result
==========================  ==================================================
Four-state reset            no control output unknown after reset, ``iss_ready`` high
Flat timing, func/shift SS  setup +6.2 ps, hold +10.6 ps
Flat timing, func/shift FF  setup +281.0 ps, hold +5.9 ps
Scan shift                  8 slice, 7 mask and 47 top chains, all flops on chains
Clock report, top ``clk``   insertion 658.0 to 769.9 ps, skew 111.9 ps
Floorplan checks            no failure at any level
SLVT share                  slice 12.3%, mask 16.8%, top 10.1% (limit 28%)
==========================  ==================================================

Pending
-------

``signoff/pending`` has no row. The last row, flat timing hold at SS (-3.5
ps on route-5), was removed at 0536bfa after clean-4 passed it with +10.6
ps.

Hand-off
--------

``make handoff`` at 2de89ff wrote 40 files from clean-4's databases into
``build/handoff/``. MANIFEST.csv names each with its SHA-256, its source
database and the commit. The kit has one set of extraction rules, so the
three SPEF files of a level are the same extraction.

==========  =====  ============  ==========================================
Level       Files  Bytes         Views
==========  =====  ============  ==========================================
vrf_slice   14     224,990,468   budget sdc, gds, lef, liberty, netlist, sdc, spef
vrf_mask    14     120,558,833   budget sdc, gds, lef, liberty, netlist, sdc, spef
huaihe_vrf  12     346,666,422   gds, lef, liberty, netlist, sdc, spef
==========  =====  ============  ==========================================

The top's GDS already holds both partitions as the flow merged them, and
``make handoff`` checked every cell under each against the partition's own
GDS. The manifest names commit 2de89ff with a clean tree.

Known weaknesses
----------------

These are not checks that fail, and are listed in the run records:

- Mask 109 and slice 8, two mutants of the ring crossings, had no test at
  the release, and their equivalence checks were not decided within 40
  minutes. A later commit added a ``core_reset`` test that catches slice 8
  (``runs/mutants.rst``).
- ``ld_take`` and ``ld_data`` both one cycle late show at no port
  (``runs/bus-latency.rst``).
- Two resets asserted alone a few cycles apart can leave a status crossing
  with two transfers in flight. The integration notes ask for eight ring
  cycles between them.
- The register-file macro has a typical view only, so every timing, power
  and drop figure that involves it is an estimate.

Found after the release
-----------------------

- With a core reset of a single cycle, ``iss_ready`` is high for one cycle
  during the reset, and an op issued in that cycle is taken. Resets of two
  cycles or more are correct. The ``core_reset`` run with resets of one,
  two and three cycles fails on this release, with one error for each
  one-cycle reset. The fix is in the RTL after the release (run record "RTL
  freeze"), and the top with it has not been signed off yet.
- Mask 109 was later proved equivalent in its cluster context, and the
  top's two survivors as well (``runs/mutants.rst``).
