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

The ports by edge and layer, read from the routed top of clean-4 by ``make
pin-table``:

.. include:: pins_built.rst

Signal routing of the cluster uses M1 to M7. M8 and M9 carry power only.
The bump grid of the chip should give each rail a bump every 50 um, as the
sign-off of the cluster assumes. The static drop allowed on each rail is 3%
of the supply, split as 0.5% inside each partition and 2.5% in the top
grid. The sign-off of clean-4 read 0.467% in the slice, 0.165% in the mask
partition and 2.27% at the top, where the top figure includes the
partitions' own drop.

Clocks and resets
-----------------

``clk`` (900 MHz) and ``ring_clk`` (200 MHz) are asynchronous. All crossings
between them are inside the cluster, in its synchronizers. The figures of
the interface hold with ``clk`` at 900 MHz and ``ring_clk`` at 200 MHz, with
any phase between them, and other frequencies are not specified.
``ring_clk`` may stop while the core runs. The core copies then keep their
values, and the ring resumes when the clock runs again.

Both resets are synchronized inside the cluster. At power-up both must be
asserted together for at least eight ``ring_clk`` cycles with both clocks
running. After that either may be asserted at any time and for any length,
alone or overlapping the other, down to a single cycle of its clock. A core
reset drops ops in flight, clears the register file to zero with good parity
and keeps the ring registers. ``iss_ready`` is first high 41 cycles after
the edge at which ``rst_n`` is first sampled high, when ``ring_clk`` runs and
``ring_rst_n`` has been high for at least eight ``ring_clk`` cycles at that
edge, and otherwise as the interface gives it. A ring reset clears the
control registers and disturbs no core traffic. A ring packet that is still
on the ring when a ring reset reaches the nodes, four ring cycles after
``ring_rst_n`` is first sampled low, can be cut, as the interface describes.

Release 1.0 without its ECO has two faults in the resets. A core reset must
last at least two ``clk`` cycles there, because with one cycle ``iss_ready``
is high for one cycle during the reset. And two reset pulses close together,
or a short pulse of one inside the other, can leave a crossing with two
transfers in flight, after which a ring read of a status register can be
torn. With release 1.0, assert the two resets together only as at power-up,
and otherwise at least eight ``ring_clk`` cycles apart.

What the core must do
---------------------

- Issue ops only while ``iss_ready`` is high, and do not drop an accepted op.
- Spread vector register tags over the four banks (tag bits [1:0]). Two
  sources in one bank cost one cycle. The sustained rate of one op per cycle
  holds only for ops whose sources lie in distinct banks.
- Issue a reader of a vector load's destination at least 11 cycles after the
  load word was on ``ldi_*`` (cycle *e*), and let no op write that register
  from cycle *e* to edge *e+12*, including one accepted before the word.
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
``ring_rst_n`` rises. Earlier packets pass unserved. A ring reset clears the
ring-side copies of the status registers, which hold the count again within
eight cycles after those four, so a status read sent within twelve cycles
after ``ring_rst_n`` rises can return zero.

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
OpenROAD session (2 by default). The whole set took about seven minutes on
the databases of clean-7, and none of it is committed.

Figures of the layout
---------------------

The hand-off carries release 1.0's partitions and its top after the ECO.
Run clean-7, one ``make signoff`` from a clean checkout, rebuilt the levels
with databases identical to release 1.0's and made the ECO (the run record
"ECO of release 1.0"). The figures below are from its sign-off and own
checks.

==========================  =============  =============  =============
Figure                      ``vrf_slice``  ``vrf_mask``   ``huaihe_vrf``
==========================  =============  =============  =============
Setup slack at SS           +20.8 ps       +13.1 ps       +46.6 ps
Hold slack                  +15.0 ps       +5.9 ps        +9.7 ps
Power in the workload run   103.7 mW       2.0 mW         427.5 mW
Static drop, worst rail     0.467%         0.165%         2.27%
Placed cells                29,597         11,175         30,111
Die                         107.1 x 90.7   44.9 x 84.2    322.7 x 201.7
==========================  =============  =============  =============

Flat timing of both levels gave setup +6.2 ps and hold +10.6 ps at SS, and
hold +5.9 ps at FF. The power and every timing figure that involves the
register-file macro rest on its typical-only view and are estimates. The
top's power includes the partitions.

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
``slice_id`` to constants). The pipeline cycle in which each port is valid,
relative to the op, the read or the load word, is given in the port tables
of the plan (section "Partition ports"). The tables here give the clock
and its period, since a budget is a share of one period.

.. port budget table, rewritten by make port-budget-table RUN=<run>

Generated by ``scripts/port_budgets.py`` from the flat timing of clean-4 of the top
(``make huaihe_vrf-flat-timing``), with the cycles of the port tables in the plan.

``vrf_slice``:

=================  ===  ======  ===========================  =========  ==========  ========  =======  ========  =======
Port group         Dir  Cycle   Clock (func period)          Func (ps)  Shift (ps)  Setup SS  Hold SS  Setup FF  Hold FF
=================  ===  ======  ===========================  =========  ==========  ========  =======  ========  =======
``rst_n``          in           clk (1111)                   550        550         +224.2    +419.0   +626.9    +199.6
``hs_rst_n``       in           clk (1111)                   550        550         +269.0    +384.5   +646.5    +173.5
``rd_en``          in   t+1     clk (1111)                   550        550         +72.0     +249.6   +518.5    +70.8
``rd_row``         in   t+1     clk (1111)                   550        550         +6.2      +294.7   +480.2    +105.7
``opr_*``          in   t+1     clk (1111)                   550        550         +282.9    +119.3   +659.2    +43.3
``ex_*``           in   L+1     clk (1111)                   550        550         +149.6    +127.6   +577.6    +42.9
``kill``           in   L+5     clk (1111)                   550        550         +288.7    +296.2   +645.6    +141.7
``ld_take``        in   e+2     clk (1111)                   550        550         +443.6    +214.5   +738.5    +91.4
``ld_wr``          in   e+11    clk (1111)                   550        550         +506.9    +211.0   +772.9    +93.7
``ld_vd``          in   e+11    clk (1111)                   550        550         +665.0    +109.7   +875.1    +47.9
``ring_loaded``    out          clk (1111)                   550        550         +360.0    +271.8   +683.8    +146.8
``perm_res``       in   L+5     clk (1111)                   650        650         +570.7    +137.1   +834.0    +25.6
``ld_data``        in   e+2     clk (1111)                   650        650         +513.8    +132.4   +829.5    +24.7
``perm_data``      out  L+3     clk (1111)                   650        650         +688.1    +17.0    +848.5    +19.7
``perm_idx``       out  L+3     clk (1111)                   650        650         +725.2    +21.9    +876.1    +30.5
``perr``           out  L+4     clk (1111)                   650        650         +101.4    +515.8   +517.8    +281.0
``be``             in   L+2     clk (1111)                   800        800         +410.5    +157.5   +697.4    +68.0
``cmp_bits``       out  L+4     clk (1111)                   800        800         +482.4    +150.2   +747.6    +65.5
``ring_in``        in           ring_clk (5000)              3000       3000        +4195.5   +198.9   +4509.7   +93.0
``ring_rst_n``     in           ring_clk (5000)              3000       3000        +4313.3   +203.9   +4616.3   +97.9
``ring_hs_rst_n``  in           ring_clk (5000)              3000       3000        +4336.1   +252.7   +4633.4   +123.9
``slice_id``       in   static  ring_clk (5000)              3000       3000        none      none     none      none
``ring_out``       out          ring_clk (5000)              3000       3000        +4195.5   +142.2   +4509.7   +73.2
``scan_in``        in           clk (1111), ring_clk (5000)  550        2500        +49.3     +77.8    +281.0    +37.1
``scan_out``       out          clk (1111), ring_clk (5000)  550        2500        +94.4     +145.2   +316.6    +76.5
=================  ===  ======  ===========================  =========  ==========  ========  =======  ========  =======

``vrf_mask``:

=================  ===  =====  ===========================  =========  ==========  ========  =======  ========  =======
Port group         Dir  Cycle  Clock (func period)          Func (ps)  Shift (ps)  Setup SS  Hold SS  Setup FF  Hold FF
=================  ===  =====  ===========================  =========  ==========  ========  =======  ========  =======
``rst_n``          in          clk (1111)                   300        300         +804.7    +105.5   +942.2    +31.6
``hs_rst_n``       in          clk (1111)                   300        300         +805.0    +104.4   +942.9    +31.0
``mk_*``           in   L+1    clk (1111)                   300        300         +192.7    +93.6    +555.7    +28.5
``kill``           in   L+5    clk (1111)                   300        300         +315.3    +165.0   +657.8    +64.0
``scl_value``      out  L+7    clk (1111)                   300        300         +594.9    +148.7   +822.1    +66.0
``ring_loaded``    out         clk (1111)                   300        300         +826.2    +59.8    +936.6    +27.0
``cmp_in``         in   L+4    clk (1111)                   800        800         +482.4    +150.2   +747.6    +65.5
``be``             out  L+2    clk (1111)                   800        800         +410.5    +157.5   +697.4    +68.0
``ring_in``        in          ring_clk (5000)              3000       3000        +4470.5   +122.8   +4744.2   +31.4
``ring_rst_n``     in          ring_clk (5000)              3000       3000        +4673.2   +132.5   +4845.0   +36.4
``ring_hs_rst_n``  in          ring_clk (5000)              3000       3000        +4687.9   +122.2   +4851.5   +31.3
``ring_out``       out         ring_clk (5000)              3000       3000        +4244.9   +270.4   +4577.3   +152.3
``scan_in``        in          clk (1111), ring_clk (5000)  300        2500        +74.0     +125.5   +330.5    +46.2
``scan_out``       out         clk (1111), ring_clk (5000)  300        2500        +435.9    +130.5   +529.1    +71.7
=================  ===  =====  ===========================  =========  ==========  ========  =======  ========  =======

.. end of port budget table

The cycle is the time that the port tables of the plan give, counted from
*L* of the op, the read cycle *t* or the load word's cycle *e*. Resets, the
ring, the scan ports and ``ring_loaded`` carry no op and have none.

In these figures every group holds its budget at SS and FF. The tightest
setup is on the read rows of ``u_slice3`` (``rd_row``, +6.2 ps), which the
arbiter drives across the channel. The tightest hold is on the permute
operands of the slices (``perm_data``, +17.0 ps at SS), which reach the
crossbar input registers in the top. Each partition signed off against its
budgets alone.

``make handoff`` writes the same budgets for each partition and mode as
``<partition>.budget.<mode>.sdc``, grouped as in the tables, with the flat
timing slack of each group in a comment above it.
