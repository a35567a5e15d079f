Integration notes
=================

These notes are for the core that instantiates Huaihe-VRF.

Placement in the core
---------------------

The cluster is a 322.7 x 201.7 um rectangle, long side east-west. The issue,
scalar, completion, ring, clock and reset ports are on the west edge,
facing the scheduler and the integer core, with ``clk`` and ``ring_clk`` at
its middle. Scan ports sit beside the ends of their chains: most on the
west edge, those of the chains of the two eastern slices on the east edge
at the east end of the channel (y 95 to 107 um), and a few of the top chains
on the north and south edges just west of the bus pins.

The load-return bus enters on the south edge under the spine (``ldi_*``)
and leaves on the north edge (``ldo_*``). The load-store unit should
therefore sit south of the cluster and the floating-point cluster north of
it. The bus is registered at entry and exit. The register and wire of the
load-store unit may take up to 450 ps to reach ``ldi_*``, and the wire and
setup of the floating-point cluster up to 550 ps after ``ldo_*``.

Signal routing of the cluster uses M1 to M7. M8 and M9 carry power only.
The bump grid of the chip should give each rail a bump every 50 um, as the
sign-off of the cluster assumes.

Clocks and resets
-----------------

``clk`` (900 MHz) and ``ring_clk`` (200 MHz) are asynchronous. All crossings
between them are inside the cluster, in its synchronizers, and the chip
needs no relation between the two.

Both resets are synchronized inside the cluster. At power-up both must be
asserted together for at least eight ``ring_clk`` cycles with both clocks
running. After that each may be asserted alone at any time. A core reset
drops ops in flight, clears the register file to zero with good parity and
keeps the ring registers. ``iss_ready`` is first high 41 cycles after the
edge at which ``rst_n`` is first sampled high. A ring reset clears the
control registers and disturbs no core traffic.

Keep the two resets at least eight ``ring_clk`` cycles apart when each is
asserted alone. An equivalence check of the status crossings found that two
reset pulses a few cycles apart can leave a crossing's handshake with two
transfers in flight, after which the ring copy of a status count takes the
held word at every ring edge (the run record "Mutants and coverage of the
bench"). No test covers that case.

What the core must do
---------------------

- Issue ops only while ``iss_ready`` is high, and do not drop an accepted op.
- Spread vector register tags over the four banks (tag bits [1:0]). Two
  sources in one bank cost one cycle. The sustained rate of one op per cycle
  holds only for ops whose sources lie in distinct banks.
- Issue a reader of a vector load's destination at least 11 cycles after the
  load word was on ``ldi_*``, and issue no writer of that register in that
  time.
- Predicated ops write in place. A predicated op must name as ``vd`` the
  register that holds the bytes to be kept.
- On ``cmp_retry``, reissue that op and each op accepted after it, in order,
  once ``iss_ready`` is high again. A second retry of the same ROB entry
  means a stored error in the register file, which the core reports as
  uncorrectable.

Configuration ring
------------------

The ring has six nodes: the top (node 0), the mask partition (node 1) and
slices 0 to 3 (nodes 2 to 5), visited in the order 0, 1, 2, 3, 5, 4. A packet
takes seven ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. The ring
controller of the chip should keep the ring idle for four cycles after
``ring_rst_n`` rises. Earlier packets pass unserved.

Scan
----

There are 47 chains, each at most 600 flops, split by partition and clock
domain: ``scan_in[7:0]``/``scan_out[7:0]`` in the top, ``[14:8]`` in the mask
partition and eight for each slice from bit 15 on. The last chain of each
group holds that level's ``ring_clk`` registers. In functional mode
``scan_en`` must be 0. Shift runs at 100 MHz on both clocks.

Hand-off set
------------

``make handoff`` writes the hand-off set of each level under
``build/handoff/<level>/``. It reads the final databases that ``make
signoff`` left in ``build/<level>/`` and runs no flow stage, so it can be
repeated at any time without touching a signed-off level. When an input is
missing it stops before writing anything and names each missing file.

=====================================  ==============================================================
File                                   Contents
=====================================  ==============================================================
``<level>.gds``                        layout, the top's with both partitions
``<level>.lef``                        abstract from ``write_abstract_lef``
``<level>_SS.lib``, ``_TT``, ``_FF``   timing model of each corner
``<level>.v``, ``<level>.pg.v``        layout netlist without and with supply pins
``<level>_SS.spef``, ``_TT``, ``_FF``  parasitics of each corner
``<level>.func.sdc``, ``.shift.sdc``   constraints of each mode as signed off
``<partition>.budget.<mode>.sdc``      port budgets of a partition (see below)
``MANIFEST.csv``                       each file with its corner or mode, size and SHA-256, the file
                                       it was made from, the level's routed database with its
                                       SHA-256, and the git commit
=====================================  ==============================================================

The GDS of the top from the flow already holds the partition layouts,
because the top configuration names them for the merge. ``make handoff``
checks that each cell under each partition holds the shapes and instances
of the partition GDS, and merges a partition whose cell is empty. Library
and via cells that several levels share hold their shapes once per level,
on top of each other, as the merge of the flow leaves them. The
register-file macro has no layout in the kit, and its cell is empty in each
GDS.

The Liberty views and abstracts of the partitions are the ones that ``make
vrf_slice-views`` and ``make vrf_mask-views`` wrote, and are copied. Those
of the top are written by ``make handoff`` with the view script of the
flow, with the partitions represented by their views. Each timing model
comes from a session with one corner loaded and from the clocks and case
analysis of the functional mode alone, without a driving cell, margins or
derates. The register-file macro has a typical view only, which makes each
timing view that rests on it an estimate. Because the kit has one set of
extraction rules, the three SPEF files of a level hold the same
extraction. The mode constraints are the files
that ``signoff/<level>.toml`` names, read on the routed layout as sign-off
reads them and written out whole by ``write_sdc`` at SS. Their port delays
name the register nearest the mean clock arrival as ``-reference_pin``, and
the committed mode files give the reason for each exception.

To rebuild the set, run ``make signoff`` (or bring each level's final
database up to date), then ``make huaihe_vrf-flat-timing`` for the port
slacks, then ``make handoff``. ``HANDOFF_THREADS`` sets the threads of each
OpenROAD session (2 by default). The whole set took about five minutes on
the route-5 databases, and none of it is committed.

Partition port budgets
----------------------

Each port of a partition meets a register in the top or in the other
partition within one cycle. The constraints of the partition give the part
of the cycle that is spent outside it, as an input or output delay against
the mean clock arrival at its registers, and the partition was closed
against those budgets alone. The top holds a budget when flat timing of
both levels, with each level's netlist and extracted parasitics, meets
setup and hold through the port.

The tables give each port group of the port constraints of the partition,
and the scan ports, with its budget in each mode and the worst slack that
flat timing gave through it at SS and FF, over all instances of the
partition and both modes. A budget is the maximum input or output delay in
ps, and all minimum delays are 0. In ``shift`` both clocks run at 10 ns. A
slack of "none" marks a port that no timed path crosses (the top ties
``slice_id`` to constants).

.. port budget table, rewritten by make port-budget-table RUN=<run>

Generated by ``scripts/port_budgets.py`` from the flat timing of route-5 of the top
(``make huaihe_vrf-flat-timing``).

``vrf_slice``:

=================  ===  ===========================  =========  ==========  ========  =======  ========  =======
Port group         Dir  Clock (func period)          Func (ps)  Shift (ps)  Setup SS  Hold SS  Setup FF  Hold FF
=================  ===  ===========================  =========  ==========  ========  =======  ========  =======
``rst_n``          in   clk (1111)                   550        550         +228.6    +418.5   +630.4    +199.3
``hs_rst_n``       in   clk (1111)                   550        550         +272.3    +386.8   +648.2    +174.6
``rd_en``          in   clk (1111)                   550        550         +70.9     +249.2   +518.5    +70.4
``rd_row``         in   clk (1111)                   550        550         +11.0     +295.0   +483.6    +105.8
``opr_*``          in   clk (1111)                   550        550         +287.8    +119.2   +661.8    +42.6
``ex_*``           in   clk (1111)                   550        550         +158.2    +126.3   +583.2    +42.2
``kill``           in   clk (1111)                   550        550         +288.8    +296.3   +645.3    +141.7
``ld_take``        in   clk (1111)                   550        550         +445.0    +213.5   +739.7    +90.7
``ld_wr``          in   clk (1111)                   550        550         +508.3    +209.9   +774.1    +93.0
``ld_vd``          in   clk (1111)                   550        550         +669.0    +108.1   +878.1    +46.7
``ring_loaded``    out  clk (1111)                   550        550         +357.2    +274.9   +682.0    +148.7
``perm_res``       in   clk (1111)                   650        650         +576.8    +129.6   +835.9    +24.2
``ld_data``        in   clk (1111)                   650        650         +509.0    +132.7   +826.2    +25.6
``perm_data``      out  clk (1111)                   650        650         +688.4    -3.5     +848.7    +11.8
``perm_idx``       out  clk (1111)                   650        650         +770.8    +0.4     +886.9    +17.1
``perr``           out  clk (1111)                   650        650         +96.6     +524.2   +513.7    +285.4
``be``             in   clk (1111)                   800        800         +411.4    +157.8   +697.7    +68.4
``cmp_bits``       out  clk (1111)                   800        800         +483.1    +150.5   +748.1    +65.4
``ring_in``        in   ring_clk (5000)              3000       3000        +4190.3   +198.9   +4508.8   +93.0
``ring_rst_n``     in   ring_clk (5000)              3000       3000        +4316.9   +207.3   +4619.0   +100.5
``ring_hs_rst_n``  in   ring_clk (5000)              3000       3000        +4332.4   +254.5   +4631.5   +125.3
``slice_id``       in   ring_clk (5000)              3000       3000        none      none     none      none
``ring_out``       out  ring_clk (5000)              3000       3000        +4190.3   +140.3   +4508.8   +71.7
``scan_in``        in   clk (1111), ring_clk (5000)  550        2500        +48.5     +77.9    +280.0    +36.9
``scan_out``       out  clk (1111), ring_clk (5000)  550        2500        +92.6     +144.8   +315.4    +76.6
=================  ===  ===========================  =========  ==========  ========  =======  ========  =======

``vrf_mask``:

=================  ===  ===========================  =========  ==========  ========  =======  ========  =======
Port group         Dir  Clock (func period)          Func (ps)  Shift (ps)  Setup SS  Hold SS  Setup FF  Hold FF
=================  ===  ===========================  =========  ==========  ========  =======  ========  =======
``rst_n``          in   clk (1111)                   300        300         +805.0    +104.7   +942.7    +30.8
``hs_rst_n``       in   clk (1111)                   300        300         +805.2    +103.8   +943.3    +30.3
``mk_*``           in   clk (1111)                   300        300         +191.5    +92.6    +555.3    +27.5
``kill``           in   clk (1111)                   300        300         +313.6    +166.2   +657.3    +64.2
``scl_value``      out  clk (1111)                   300        300         +595.5    +150.4   +822.5    +67.0
``ring_loaded``    out  clk (1111)                   300        300         +823.4    +62.3    +934.9    +28.8
``cmp_in``         in   clk (1111)                   800        800         +483.1    +150.5   +748.1    +65.4
``be``             out  clk (1111)                   800        800         +411.4    +157.8   +697.7    +68.4
``ring_in``        in   ring_clk (5000)              3000       3000        +4471.6   +123.1   +4744.8   +31.5
``ring_rst_n``     in   ring_clk (5000)              3000       3000        +4674.5   +131.5   +4845.5   +36.1
``ring_hs_rst_n``  in   ring_clk (5000)              3000       3000        +4688.4   +122.1   +4851.8   +31.3
``ring_out``       out  ring_clk (5000)              3000       3000        +4245.2   +270.9   +4577.5   +153.1
``scan_in``        in   clk (1111), ring_clk (5000)  300        2500        +75.4     +126.2   +330.9    +46.0
``scan_out``       out  clk (1111), ring_clk (5000)  300        2500        +434.0    +129.9   +528.2    +71.9
=================  ===  ===========================  =========  ==========  ========  =======  ========  =======

.. end of port budget table

In these figures all groups hold their budgets at FF, and all but one at
SS. The permute operands of the slices (``perm_data``) reach the crossbar
input registers up to 3.5 ps early at SS in both modes, and the permute
indices (``perm_idx``) clear by only 0.4 ps. This is the flat timing miss
that stands in ``signoff/pending``, and the run record "Closure of the top"
gives its cause. Each partition signed off against its budgets alone, and
the repair therefore belongs to the top side of those paths. The tightest
setup is on the read rows of ``u_slice3`` (``rd_row``, +11.0 ps), which the
arbiter drives across the channel.

``make handoff`` writes the same budgets for each partition and mode as
``<partition>.budget.<mode>.sdc``, grouped as in the tables, with the flat
timing slack of each group in a comment above it.
