Integration notes
=================

These notes are for the core that instantiates Huaihe-VRF. The behaviour at
the ports is specified in the interface document, and the structure and
floorplan in the plan. Here we collect what the core and the chip must do
for the cluster to work as specified.

Placement in the core
---------------------

The cluster is a 322.7 x 201.7 um rectangle, long side east-west. The issue,
scalar, completion, ring, clock and reset ports are on the west edge,
facing the scheduler and the integer core, with ``clk`` and ``ring_clk`` at
its middle. Scan ports sit beside the ends of their chains: most on the
west edge, those of the chains of the two eastern slices on the east edge
at the channel's end (y 95 to 107 um), and a few of the top's chains on the
north and south edges just west of the bus pins. The load-return bus enters on the
south edge under the spine (``ldi_*``) and leaves on the north edge
(``ldo_*``), so the load-store unit should sit south of the cluster and the
floating-point cluster north of it. The bus is registered at entry and exit.
The load-store unit's register and wire may take up to 450 ps to reach
``ldi_*``, and the floating-point cluster's wire and setup up to 550 ps after
``ldo_*``.

Signal routing of the cluster uses M1 to M7. M8 and M9 carry power only, and
the chip's bump grid should give each rail a bump every 50 um; the sign-off
of the cluster assumes that.

Clocks and resets
-----------------

``clk`` (900 MHz) and ``ring_clk`` (200 MHz) are asynchronous. Every crossing
between them is inside the cluster, in its own synchronizers, so the chip
needs no relation between the two.

Both resets are synchronized inside the cluster. At power-up both must be
asserted together for at least eight ``ring_clk`` cycles with both clocks
running. After that each may be asserted alone at any time. A core reset
drops ops in flight, clears the register file to zero with good parity and
keeps the ring's registers; ``iss_ready`` is first high 41 cycles after the
edge at which ``rst_n`` is first sampled high. A ring reset clears the control registers and disturbs
no core traffic.

What the core must do
---------------------

- Issue ops only while ``iss_ready`` is high, and never drop an accepted op.
- Spread vector register tags over the four banks (tag bits [1:0]). Two
  sources in one bank cost one cycle; the sustained rate of one op per cycle
  holds only for ops whose sources lie in distinct banks.
- Issue a reader of a vector load's destination at least 11 cycles after the
  load word was on ``ldi_*``, and issue no writer of that register in that
  time.
- Predicated ops write in place: a predicated op must name as ``vd`` the
  register that holds the bytes to be kept.
- On ``cmp_retry``, reissue that op and every op accepted after it, in order,
  once ``iss_ready`` is high again. A second retry of the same ROB entry
  means a stored error in the register file, which the core reports as
  uncorrectable.

Configuration ring
------------------

The ring has six nodes: the top (node 0), the mask partition (node 1) and
slices 0 to 3 (nodes 2 to 5), visited in the order 0, 1, 2, 3, 5, 4. A packet
takes seven ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. The ring
controller of the chip should keep the ring idle for four cycles after
``ring_rst_n`` rises; earlier packets pass unserved.

Scan
----

There are 47 chains, each at most 600 flops, split by partition and clock
domain: ``scan_in[7:0]``/``scan_out[7:0]`` in the top, ``[14:8]`` in the mask
partition and eight for each slice from bit 15 on. The last chain of each
group holds that level's ``ring_clk`` registers. In functional mode
``scan_en`` must be 0. Shift runs at 100 MHz on both clocks.

Hand-off views
--------------

The hand-off set for each of ``huaihe_vrf``, ``vrf_slice`` and ``vrf_mask`` is
the GDS, the abstract LEF, Liberty views at SS, TT and FF, the netlist, SPEF
and the constraints of each mode. The partitions' Liberty views are written
from constraints without a driving cell, one corner per session. Figures that
rest on the register-file macro's typical-only view are estimates. The
README says which of these the current revision builds.
