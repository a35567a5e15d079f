Huaihe-VRF plan
===============

Huaihe-VRF is the vector register and mask cluster of one core. It holds 128
vector physical registers of 512 bits in 64 two-port SRAM macros, executes one
512-bit integer operation per cycle, keeps the mask registers, and carries the
core's load-return bus from the load-store unit to the floating-point cluster.
It is built in ASAP7 at 900 MHz as a top level with two hardened partitions,
the lane slice (four copies) and the mask partition. What is seen at the ports
is specified in the interface document.

Two reliability measures follow the SPARC64 VIIIfx presentation (Fujitsu,
2010), section 4, "High-reliability technology": registers carry parity and an
error leads to a hardware retry of the instruction ("Instruction retry"), and
cells that are read together are not placed side by side ("RAM layout"), so
that a multi-cell upset flips one bit in several bytes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - Layers
     - Contents
   * - top
     - ``huaihe_vrf``
     - one
     - 21,000 own
     - M1-M7
     - issue, scheduler, completion, permute crossbar, load-bus stations,
       ring ends
   * - lane slice
     - ``vrf_slice``
     - four
     - 22,000 each
     - M1-M6
     - 16 macros, operand path with parity check, ALU, shifter, compare,
       bypass, write pipeline, load buffer, ring node
   * - mask partition
     - ``vrf_mask``
     - one
     - 10,000
     - M1-M5
     - mask registers, compare compaction, mask logic, population count,
       find-first, byte enables, ring node

The instances are ``u_slice0`` to ``u_slice3`` and ``u_mask``. The mask
register count is the parameter ``MASK_REGS`` of ``vrf_mask`` (24 to 40,
planned 32). It is 40, because the mask partition synthesizes to far fewer
cells than the 18,000 first planned at any count in the range, and 40 comes
nearest that plan. The planned size of the mask partition is 10,000 cells.
The top logic synthesizes to 21,157 cells, 13,310 of them in the crossbar,
and its planned size is 21,000 (13,000 before). Mask tags stay 6 bits
wide.

Clocks and modes
----------------

============  ============  =========  ===================================
Clock         Port          Period     Domain
============  ============  =========  ===================================
``clk``       ``clk``       1111 ps    everything but the ring
``ring_clk``  ``ring_clk``  5000 ps    configuration ring, asynchronous
============  ============  =========  ===================================

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
and ``scan_en`` is 1. Setup uncertainty is 30 ps and hold uncertainty 8 ps on
both clocks in both modes, with 5% OCV. Setup is closed at SS (0.63 V, 100 C)
and hold at SS and FF. Flops and clock buffers are LVT. SLVT is used only
where repair needs it and stays at or below 28% of cells at every level.

**Clock tree of the top.** ``clk`` enters at the middle of the west edge and
runs on a trunk of BUFx12 buffers, one every 80 um, round the nearer corner
of the mask partition and along the channel to a hub where the channel
crosses the spine. From the hub shared branches run west, to the north and
south of the spine, and to the east slices, and the mask partition has a
separate branch. Each register group (the four quarters of the strip around
the mask partition, the command copies in the channel, each station, each
slice pair) ends in a tap, and the tree builder makes only the leaf trees
below the taps and below the clock gates. A clock gate whose registers lie
on both sides of the channel (those of the middle station and the crossbar)
drives a chain and a tap on each side. ``cts_pre.tcl`` and
``clock_tree.tcl`` build this from the partition boxes and the register
names. ``ring_clk`` keeps the tree of the builder.

The target insertion delay is set by the partition register farthest from
the port, because the internal delay of a partition cannot change at the
top. With the M5 wire estimate at SS a buffered run costs about 0.73 ps/um.
The clock pin of the mask partition lies 237 um past the hub, at about
450 ps, and its view adds 230 ps. The pins of the east slices, at about
400 ps, add 246 ps. The other branches are padded with BUFx4 buffers just
ahead of their taps to within 12 ps of the latest.

Of the 55.5 ps allowed for port skew, about 25 ps are kept for routing
(routed clock wires in the slice came out up to 45 ps from the estimate)
and about 10 ps for the corners, because branches are balanced at SS only.
Port registers therefore stay within 25 ps of the mean at the tree. All
branches share the trunk, about 300 ps, and the unshared 400 ps cost about
40 ps between two groups with 5% OCV. An input port has no such credit,
because the reference register of the budget and the capturing register
have separate clock paths. Each needs about 10% of the FF insertion plus
its hold time and 8 ps of uncertainty, about 70 ps. Hold is repaired right
after the tree, with the delay cells of the kit freed for that step alone.

Pipeline
--------

*L* denotes the last cycle that an op spends in DA. Without stalls an op
accepted in cycle *c* has *L* = *c+1*. Every later stage is at a fixed
distance from *L*, because nothing after DA stalls.

=========  ======  ==================  ====================================
Cycle      Stage   Where               Work
=========  ======  ==================  ====================================
*L*        DA      top, west strip     decode, arbitration, hit vectors,
                                       scoreboards; command registers load
                                       at edge *L*
*L+1*      RA      wire, mask          read commands reach the macros,
                                       which latch them at edge *L+1*; mask
                                       read and byte-enable expansion
*L+2*      RD      slices              SRAM data 218 ps after the edge,
                                       parity, bypass mux, operand
                                       registers; byte enables arrive
*L+3*      EX      slices              ALU, shifter, compare into S1;
                                       permute operands leave the slices
*L+4*      KL      top, slices, mask   four parity flags are ORed into a
                                       kill; crossbar select
*L+5*      MW      mask, slices        mask write; kill reaches S2;
                                       permute results reach the slices
*L+6*      S3      slices
*L+7*      S4      slices
*L+8*      WB      slices, top         S5 drives the macros' write pins,
                                       write at edge *L+8*; completion and
                                       scalar on the ports
*L+9*      S6      slices              bypass only
=========  ======  ==================  ====================================

Stage register S\ *n* holds the result in cycle *L+3+n*. Offset *o* of the
write pipeline is the EX output for *o* = 0 and S\ *o* for *o* = 1 to 6.

Register file
-------------

Vector register *p* lives in bank ``p[1:0]``, row ``p[6:2]``. Each slice has
four banks of four ``fakeregfile_32x46`` macros. Macro *m* of a bank holds
bytes 4\ *m* to 4\ *m*\ +3 of the slice's 16 bytes, with one odd parity bit
each, which is 36 of the 46 columns. Column 4\ *k*\ +\ *j* holds bit *k* of
byte *j* of the macro (bit 8 is the parity bit), so neighbouring columns
always belong to different bytes and a two-cell upset flips one bit in each of
two bytes. Columns 36 to 45 are not written (their mask bits are 0) and not
read into logic.

A bank that is not read keeps ``ren_in`` low, and its read-command register
holds its address. ``wen_in`` is high only when some byte is written.
``wmask_in`` carries the byte enables and kill. ``rclk`` and ``wclk`` are both
``clk``.

The kit's behavioural model of the macro ORs written data into the row and
ignores ``wmask_in``. The project's own model writes only the masked columns,
returns X for a read of a row written at the same edge, and returns X when
``ren_in`` is low. Each simulation names it.

Scheduler
---------

The scheduler in the west strip of the top takes all decisions. The slices
and the mask partition follow its commands, and the four slices cannot
disagree.

**Reads.** Each op needs *k* read cycles, the largest number of distinct
source registers in any one bank (at least 1). In each of them a bank reads
at most one register, in the order vs1, vs2, vs3. An op starts its reads
only when all of these hold, and then leaves DA exactly *k* - 1 cycles later:

- Its write slot, the cycle *t* + *k* + 7 for a first read in cycle *t*, is
  free in its destination bank, counting a load notice of the same cycle.
  Ops without a vector result need no slot.
- Its RA (*L+1*) falls in or after the MW of each older writer of a mask
  that it reads. A read in the MW of the writer takes the forwarded value.
- Each read of a source written by a permute reaches RD no earlier than
  three cycles past the EX of the permute, so that the result is in S3 or
  later.
- No read is latched at the edge of a predicated write of the same
  register, because the disabled bytes come from a row that the macro is
  writing.

Load notices reserve the slot ten cycles ahead and *k* is at most 3, and no
load can take the slot after the reads start. The permute latency from
first read to write is therefore at most 8.

**Hit vectors.** For a read issued in cycle *t* (RD in *t+2*), ``hit[o]`` is
set when the op at offset *o* of the write pipeline in cycle *t+2* writes the
same register. The slice then takes each byte from the lowest offset whose
hit is set and whose byte enable for that byte is set, else from the SRAM
with its parity checked. Several writes of one register can be in flight when
masked ops write in place.

**Kill and flush.** The top ORs the parity flags of the slices in KL. A
killed op writes nothing and completes with ``cmp_retry``. The first kill
also starts a flush. Each op accepted after it is killed at its KL, and
``iss_ready`` stays low until all accepted ops have completed. No poison
state is kept, because no op after a killed one survives.

**Loads.** The entry station's sideband is registered by the scheduler as a
notice in cycle *n* (*e+2* for a word on ``ldi_*`` in cycle *e*). The notice
reserves slot *n+10* in its bank. The slices push their lane of the middle
station into a nine-entry FIFO in cycle *n*, and pop it into a load write
register in cycle *n+9*, which writes at edge *n+10*. Notices are taken only
while the cluster is out of reset and initialized.

**Command copies.** Each slice holds all registers and gets the same
commands, from separate registers so that no one driver spans the die.
The copies are split by how early their inputs settle in DA. The read
commands (``rd_en``, ``rd_row``) and the op's start (``opr_cap``,
``ex_use``, ``ex_valid``, ``ex_wr``) come out of the arbitration within
45 ps of the DA edge at SS in the placed top. Their registers stay in the
west column, four copies of 32 bits, and cross the channel in RA against
the 550 ps input budget of the slices. So does ``kill``, whose input comes
from the parity flags of the slices through the west column. The other 59 bits
(``opr_hit``, ``opr_bank``, ``ex_imm``, ``ex_op``, ``ex_vd``, ``ex_ew``,
``ld_take``, ``ld_wr``, ``ld_vd``) settle 250 ps or more before the edge.
One copy of their inputs crosses the channel in DA, and the registers of
each slice sit in the channel rows beside its pins, one group for the two
slices west of the spine and one for the two east of it. The channel mouth
then carries 191 command wires. The first routed top had 368 there, and the
run record "Routing of the top" found the mouth full.

**Completion.** Each op completes in cycle *L+8*. ``cmp_retry`` is its kill.
Scalar ops show their value on ``scl_data`` in the same cycle.

Mask partition
--------------

The mask registers are flops. A compare's 16 bits per slice are registered in
EX, reach the mask partition in KL, are compacted by element width and written
at edge *L+5*. A mask read in RA that hits the register being written in the
same cycle takes the compacted bits. Byte enables are expanded from the
predicate by element width and registered at edge *L+1*, reach the slices in
RD and take effect in EX. Mask logic reads its two sources in RA and writes in
MW. MPOP and MFF read in RA and return the scalar in cycle *L+7* to the top,
which drives it on ``scl_data`` in cycle *L+8*.

Permute
-------

The slices drive their vs2 operand register and the low four bits of each
32-bit element of their vs1 operand register to the crossbar in EX. The
crossbar registers them at edge *L+3*, performs one 16:1 select of 32-bit
elements in KL and registers the result at edge *L+4*. The slices capture
their 128-bit lane into S3 at edge *L+5*. From RD to WB the permute takes six
cycles, against the limit of eight.

Load-return bus
---------------

Three stations (entry at the south end of the spine, middle, exit at the
north end) register the 576-bit word at edges *e*, *e+1* and *e+2*. The
lanes of the middle station sit beside the load taps they feed, those of
the northern slices near the exit station and those of the southern slices
near the entry station. The stations have no reset. Their data flops are
clock-gated by the valid bit of the word they take. The slices tap the
middle station.

Resets
------

``rst_n`` and ``ring_rst_n`` are each synchronized in the top by two flops
and reach each partition through a registered tree of equal depth (one
register in the top, one at the partition input), so all levels leave the
core reset at the same edge. The ring reset is asserted at all nodes at
once, but its release is delayed by one ring cycle for each node along the
ring. Each node then leaves reset with the first nibble that node 0 saw
after its release, and a packet is served by all nodes or by none. Flops
use synchronous reset. Stations and ring stage registers have no reset. The
ring-to-core handshakes have separate resets, ``hs_rst_n`` and
``ring_hs_rst_n``, asserted only when both resets are, so that a reset of
one domain alone does not disturb a transfer in flight. The ring side makes
this decision once for both ends of every crossing, from its own
synchronized reset and the core reset taken through a synchronizer on
``ring_clk``. Once asserted, the handshake resets stay asserted for at least
six ring cycles, which is longer than a toggle in flight takes to return to
its source, so each handshake starts again from rest. The core side takes
the registered decision through a synchronizer on ``clk``. A decision made
on each side alone can reset one end of a crossing too briefly when two
pulses come close together, and then two toggles circulate.

``iss_ready`` is cleared one edge ahead of the rest of the logic, to avoid
taking an op while the logic behind it is in reset. After a core reset each
slice writes zero with good parity to all 32 rows of its 16 macros, and the
scheduler raises ``iss_ready`` 37 edges after the logic leaves reset, once
the control copies of all nodes are loaded.

Configuration ring and crossings
--------------------------------

Each node has a 4-bit stage register, a packet decoder, a 16-bit control
register on ``ring_clk`` and the core-side copies. A word crosses between
``ring_clk`` and ``clk`` in ``vrf_cdc_word``. The source holds the word in a
register and toggles a request. The destination synchronizes the request
with two flops, captures the word and returns the toggle as an acknowledge
through two flops. The source starts a new transfer as soon as the
acknowledge returns. The copies thus follow their registers continuously,
and each copy is loaded again after either reset without any history.

Clock gating and scan
---------------------

Operand, result, load-buffer, station, crossbar and mask-register flops are
clocked through ``vrf_cg``, a wrapper around ``ICGx1_ASAP7_75t_L`` with ``SE``
on ``scan_en``. Synchronizers sit in ``vrf_sync`` and macros in ``vrf_sram``.
Scan is muxed-D, with chains split by partition and clock domain, each at most
600 flops. No chain ends on the first stage of a synchronizer. Scan ports
are declared in the RTL of each level and stitched in the layout. The top
has seven chains on ``clk`` and one on ``ring_clk``, each slice seven and
one (2,809 and 80 flops), and the mask partition six and one (3,029 and 55
flops, which five chains could not hold within 600), 47 in all. These
counts were fixed after the first synthesis.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east-west. The slices form a 2x2
block around a north-south spine of top logic, and the west column holds the
top's west strip along the die edge and the mask partition beside it,
centred on the mouth of the horizontal channel between the slice rows.

::

                      north edge: ldo_* (exit station)
   +----+--------+-----------------+-------+-----------------+
   |    |        |  u_slice0 (R0)  |       |  u_slice1 (MY)  |
   |west|        |                 | spine |                 |
   |strip u_mask |---------------- channel ------------------|
   |    |        |  u_slice2 (MX)  |       |  u_slice3 (R180)|
   |    |        |                 |       |                 |
   +----+--------+-----------------+-------+-----------------+
                      south edge: ldi_* (entry station)

The orientations turn the inner corner of each slice to the die centre,
where the crossbar sits. A slice has its permute, load-tap and parity pins
on the edge facing the spine, and all other pins on the edge facing the
channel. The mask partition has its byte-enable and compare pins on the
middle third of its east edge, at the channel mouth, and all other pins on
its west edge, facing the strip.

**Sizes.** The core of each partition is sized from its synthesized cell
area at 52% utilization, with a 2.16 um margin to the die edge on each
side. Each
side is rounded to the row and track grid, either way, whichever pair lands
nearest 52%. The first synthesis (the run record "First synthesis of the
partitions") gave:

==============  ==============  =============  ========================
Level           Cell area       Core (um)      Die (um)
==============  ==============  =============  ========================
``vrf_slice``   2,651 um2 and   102.8 x 86.4   107.1 x 90.7
                16 macros of
                102.1 um2
``vrf_mask``    1,697 um2       40.6 x 79.9    44.9 x 84.2
==============  ==============  =============  ========================

In a slice the bank stack (four banks at a pitch of 17.28 um, which lies on
rows and on M4 tracks) takes 80% of the core height. The strip along the
channel edge holds the read-command buffers and the channel-side registers.
The mask partition is twice as high as wide so that it spans the channel
mouth.

The top adds the west strip (12.4 um), a 10.8 um gap beside the mask
partition, the 40 um spine and an 11.88 um channel between the slice rows.
The die is 322.7 x 201.7 um, 1.600:1, with the slices 4.3 um from the north
and south edges. Both channels are within the 12 um limit. At the west
mouth of the channel the 128 byte-enable and compare wires of the mask
partition leave a 28 um pin band and turn into the channel beside the
west-to-east commands. The 10.8 um gap gives those wires vertical tracks
before the turn. With a 5.4 um gap and a 10.8 um channel, global routing of
the first top placement overflowed there by about 1,000 edges, and the
channel gained four rows of tracks (the run record "Top placement").

**Pins against edges.** The west edge of the top (198 um) carries the
issue, scalar, completion, ring, reset and most scan ports, with ``clk`` and
``ring_clk`` at its middle, on the channel line. Each scan port sits beside
the end of the chain it serves. The 32 ports of the chains of ``u_slice1``
and ``u_slice3`` are at the east end of the channel, on the east edge. Those
of the top chains that end among the stations and the crossbar are on the
north or south edge just west of the spine. The 576 bits of ``ldi_*`` enter
the south edge under the spine, 40 um wide, on M5 (48 nm pitch, 833 tracks)
and M7 (64 nm pitch, 625 tracks), which uses 40% of those tracks, and no
bus pin lies under an M7 strap. ``ldo_*`` leave the north edge the same
way. The 401 spine-side pins of a slice run along its whole spine edge
(86 um) on M4, evenly one in four or five tracks, in the order of the
heights of the cells they serve. The permute pins lie within 63 um of the
channel and the load taps beyond 59 um.

**Spine.** From each end inwards the spine holds a band of port buffers
(4.32 um), the bus station, the lanes of the middle station for the two
slices on that side (beside their load taps) and two quarters of the
crossbar, which reach the channel edge beside the permute pins. Where the
spine crosses the channel it has no rows and carries only wires (the
crossbar exchange between the north and south halves, and the channel
traffic to the east slices). Each crossbar input crosses the channel line
once, through one buffer for the far half, and a control that serves all
four quarters has a buffer in each half. The quarters do not meet at the
die centre, because the gates that serve several quarters pile up at such a
corner. In the first routed top the detailed router left 915 of its 1,282
violations there (the run record "Routing of the top").

The vertical tracks of the spine across its 40 um, less those under the
kept M7 straps and their via stacks, are set against the demand where it
crosses the channel, counted from the first routed top:

=========  =======  ======  =====================  =========================
Layer      Pitch    Tracks  Free of the grid       Routed at the channel's
                                                   line, first top
=========  =======  ======  =====================  =========================
M3         36 nm    1,112   1,016                  669
M5         48 nm    834     766                    577
M7         64 nm    625     567                    442
=========  =======  ======  =====================  =========================

The least that must cross that line is the bus (576) and one wire for each
crossbar input (576), about 1,190 wires with the rest, half of the 2,349
free tracks. The first top routed 1,688 there, because its crossbar inputs
crossed the line 932 times and its shared gates added some 150 more.

**Read path.** Of the 1111 ps cycle, 30 ps go to uncertainty, about 240 ps
to the macro's access (218 ps with the 10% derate of its typical-only view)
and about 25 ps to the operand register's setup, which leaves about 815 ps
for the wire from the macro's pins, the byte parity tree and the per-byte
bypass mux. The placed slice kept about 270 ps of it (the run record
"Placement of the partitions"). The macros' 50 ps input hold is paid on the
write side, whose registers sit beside the pins.

Bus plan
--------

Every bus between the levels is launched by a register and captured at
the next edge, by a register or by the macros' read ports. On the way there
are only wire, repeaters and hold cells, and logic only where a bus enters
the block that captures it (the OR of the parity flags in the scheduler,
for example). The buses, their stations and the edges at which their
launching registers load:

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Launched by
     - Edge
     - Captured by
   * - load-return bus
     - 576
     - ``ldi_*`` (word in cycle *e*), then each station
     - stations at *e*, *e+1*, *e+2*
     - entry, middle and exit stations, then ``ldo_*`` in cycle *e+3*
   * - load taps
     - 4 x 128
     - middle station
     - *e+1*
     - slice's load FIFO
   * - permute out
     - 4 x 144
     - slice's operand registers (vs2, and the indices from vs1)
     - *L+2*
     - crossbar input registers
   * - permute back
     - 4 x 128
     - crossbar output registers
     - *L+4*
     - slice's S3
   * - read commands, op start, kill
     - 4 x 33
     - scheduler copies in the west column, one per slice
     - *t*, *L*, kill *L+4*
     - macros' read ports and slice registers
   * - other op and load commands
     - 4 x 59
     - scheduler copies in the channel, beside each slice's pins
     - *t*, *L*, load commands one edge before their time at the port
     - slice registers
   * - mask commands and kill
     - 29
     - scheduler registers
     - *L*, kill *L+4*
     - mask partition's registers
   * - byte enables
     - 64
     - mask partition's byte-enable registers
     - *L+1*
     - slice registers
   * - compares
     - 64
     - slice's compare register
     - *L+3*
     - mask partition's stage register, written to the mask at *L+5*
   * - parity flags
     - 4
     - slice's parity flag register
     - *L+3*
     - scheduler's kill registers
   * - scalar value
     - 64
     - mask partition's scalar delay line
     - *L+6*
     - completion's scalar register, on ``scl_data`` in *L+8*
   * - configuration ring
     - 6 x 4
     - each node's stage register, on ``ring_clk``
     - every ring cycle
     - the next node's stage register

**As built.** The two tables below are traced bit by bit by ``make
bus-plan`` (``scripts/bus_plan.tcl``) from the final database of the routed
top, here clean-4, built by make signoff from a clean checkout of 50acbb4. The first
line of the generated tables names that database and the commit at which
the script ran.

The zones come from the placed partitions. The west column is everything
west of the slices (the west strip, the mask partition and the gap beside
it). The spine is split into north, centre and south where it crosses the
channel, and the edge strips are the rowless strips between the slices and
the north and south die edges. Wire counts as over a partition when it lies
more than 1 um inside its outline, to leave out pin access. Wire per bit
adds up the routed length of each net that a bit passes between its driver
and its load, each net in full, including branches to other loads.
Repeaters are told apart by their names in the flow:

- planned repeaters of the repeater plan below (``repeater_*``),
- repair buffers from slew, capacitance and wire-length repair (``wire*``,
  ``load_slew*``, ``fanout*``, ``rebuffer*``),
- hold cells, the HB delay cells of the kit from hold repair,
- port buffers, the ``input*`` and ``output*`` buffers on the top ports.

The inverters that synthesis puts behind the scan flops, which have only a
QN output, are not counted.

.. include:: bus_plan_built.rst

**Load-return bus.** Each bit passes exactly the three stations between
``ldi_*`` and ``ldo_*`` and no partition. The lanes of the middle station
for the northern slices sit in the north half of the spine and those for
the southern slices in the south half. A bit thus has one long hop, entry to
middle for the northern lanes and middle to exit for the southern ones, and
one short hop, which carries hold cells. The long hops stay in the spine, on
the vertical M3, M5 and M7. The repeater plan takes only links that leave a
zone. The middle-to-exit nets of the southern lanes also feed a load tap on
a slice, and most of them got planned repeaters. The entry-to-middle runs
of the northern lanes stay inside the spine and got their buffers from
repair. The hold cells between the input ports and the entry station give
the inputs the hold time that their budget asks at the fast corner (the run
record "Routing of the top").

**Load taps and permute traffic.** Both stay in the spine and end on the
spine edges of the slices. The lanes of the middle station and the crossbar
quarters sit beside the pins they serve. These hops are short and need no
planned repeaters, and their hold cells pad them against the port budgets
of the slices.

**Commands.** The read commands, the op start and the kill leave the
scheduler registers in the west column, cross the mask partition or run
along its north edge, and follow the channel to the channel edges of the
slices. Over the mask partition they use M6 and M7, which it leaves free,
and in the strip along its north edge, which its abstract leaves open, the
lower layers. These are the longest links of the top, up to the pins of the
far slices near the east end of the channel. A few read-command bits were
among the links that the repeater plan left to repair. They got no buffer,
only a large inverter behind their register, and each runs as one net, the
longest of the row. The other op and load commands leave the copies in the
channel, and their last hop is short and unbuffered. Their inputs leave the
issue and scheduler logic in the west column in DA and reach the channel
once for all four copies, which the Drivers column of the row "register
inputs" shows, on the same route as the read commands. The mask commands
stay in the west column, between the scheduler and the west edge of the mask
partition.

**Mask loop, scalar and ring.** Byte enables and compares leave and enter
the east edge of the mask partition at the channel mouth and run along the
channel to the channel edges of the slices, with planned repeaters and no
wire over any partition. The parity flags run from the spine edges of the
slices through the spine and the channel to the scheduler logic in the west
column. The scalar value runs from the west edge of the mask partition to
the completion logic in the west strip, and two of its nets jog on M7 just
inside that edge. The ring hops from one slice to the slice across the
spine run unbuffered, because both ends lie in the channel zone of the
repeater plan. This is acceptable at the 5 ns ring cycle.

**Feedthroughs.** There are none. No partition has a port that passes a
signal through (the section on partition ports), the load-return bus passes
no partition, and no bus has wire over a slice. The only bus wire inside a
partition outline is the command and scalar wire over the mask partition
named above. Resets, the loaded flags of the partitions, scan chains and
clocks are not buses and are left out of the tables.

**Long links.** A top net between the west column, the channel and the
spine that is longer than 60 um is routed in the plan over the tiles that
hold rows, and gets a repeater every 50 um of that route, none at the
channel mouth or the spine centre. At SS a stage of a BUFx4 and 50 um of M4
or M6 takes 50 to 60 ps with a slew near 35 ps. The longest links, from the
west column to the east end of the channel (about 350 um), therefore take
about 450 ps from the clock edge. Each class of link against its budget in the
placed top (SS, ideal clocks, placement parasitics):

==========================  ============  =========  =====================
Link                        Budget        Slack      Route
==========================  ============  =========  =====================
read commands, far slices   550 ps        +109 ps    west column, channel
read commands, near slices  550 ps        +444 ps    west column, channel
op start, far slices        550 ps        +378 ps    west column, channel
late command copies (DA)    one cycle     +264 ps    west column, channel
byte enables, far slices    800 ps        +613 ps    mask's east edge,
                                                     channel
compare bits into the mask  800 ps        +660 ps    channel, mask's edge
==========================  ============  =========  =====================

The load-return bus and the permute traffic meet only in the spine, where
the bus's long runs take the vertical layers and the permute wires mostly
the horizontal ones, and neither crosses a slice. The channel carries about
500 east-west signals at its mouth, against about 740 tracks on M2, M4 and
M6 in its 11.88 um, and holds the late command copies besides routing and
repeaters.

Power
-----

Slices carry an M1-M2 rail grid and straps up to M6, the mask partition up to
M5. The top adds M6 straps over the mask partition, M7 over all, and M8 and M9
carry power only. Feed points for sign-off are bumps on a 50 um grid for each
rail, each bump modelled as several points on the M9 straps under its pad.
The static IR-drop limit of 3% per rail is shared out as 0.5% inside a
partition and 2.5% in the top, with 1.0 mW per SRAM macro, since the drops of
the levels add.

The grid of the top is sized from the partition currents of the first top
sign-off run (427 mW at TT). Each slice drew 103.6 mW, 148 mA at 0.7 V, the
mask partition 2.0 mW and the top cells 10.8 mW. The drop analysis draws
the current of a partition at the centres of its supply pins. The 148 mA of
a slice therefore leave the top grid on a line through the middle of the
slice, 9.25 mA on each of its 16 M6 pins. The 17.5 mV of the top lie
between a bump and that line, in three steps.

*Into the pins.* A slice pin is a 0.288 um M6 strap of 1.32 ohm/um, and
each micrometre between the top via and the pin centre costs 12 mV. The
nearest strap of the first grid stood 1.9 um off and lost 11.6 mV there. Over
the slices M7 therefore runs dense, 0.544 um straps at the minimum spacing
of 0.072 um, a pair every 1.232 um, with one strap of each net 0.308 um
from the slice's centre line in every orientation. Each crossing is a V6
array of 7 x 4 cuts at 0.078 um pitch, and the step costs about 2 mV. The
top routes nothing on M7 over the slices.

*Across to the centre line, on M8.* The nearest M9 straps under the VDD
pads lie 14 to 26 um from a slice's centre line, an effective length *L*
of about 9.7 um with both sides in parallel, over the slice's height *H*
of 90.7 um. With M8 at 0.40 ohm per square and a share *d* of its width
given to one net, the drop is about *I* x rho x *L* / (*d* x *H*) = 6.3 mV /
*d*. The deck allows M8 and M9 straps of at most 2.0 um. VDD gets 2.0 um of
every 5.0 um (*d* = 0.4, 16 mV estimated) and VSS 0.5 um, because the
columns of the ground bumps lie within 6 um of the slice centre lines.

*Along the line, on M9 and M7.* M9 repeats the M8 straps, so a 16 um pad
covers three VDD or four VSS straps, and the vias between M7, M8 and M9
(cut pitch 0.078 and 0.114 um) add 1 to 3 mV. Over the spine only every
third M7 pair stays, which frees some 90 M7, 80 M5 and 100 M3 tracks for
the bus and the crossbar. The spine's cells then drop up to 11 mV, below
the slices.

A grid trial on a copy of the first routed top, with that top's instance
power and the feed points of ``scripts/bump_sources.py``, gave the drop by
level on the path that carries the most current. The same set-up on the
first grid reproduced sign-off's 52.0 mV.

====================  =================  =================  =================
Level                 First grid, VDD    New grid, VDD      New grid, VSS
====================  =================  =================  =================
M9 and V8             5.3 mV             0.1 mV             2.9 mV
M8                    28.2 mV            12.6 mV            5.5 mV
M7 and V7             6.0 mV             1.0 mV             4.1 mV
V6 and the slice pin  12.5 mV            2.1 mV             1.4 mV
Total                 52.0 mV (7.43%)    15.8 mV (2.26%)    14.0 mV (1.99%)
====================  =================  =================  =================

VDD would reach its limit at about 115 mW per slice, 11% above the first
run's figure. The M2 to M7 via stacks use a cut pitch of 0.078 um and at
most six cuts a row, which keeps V6 spacing and the M5 landing pads' width
within the deck (23,164 V6 and 3,356 M5 width markers in the first run). The
rows keep two rows' height from the north and south die edges, so that the
outermost rails get their via stacks.

Partition ports
---------------

Times are the cycle in which a signal is valid, relative to *L* of the op it
belongs to, to the DA cycle *t* in which a read was issued, or to the cycle
*e* of a word on ``ldi_*``. Every partition input is driven by a register in
the top and every output by a register in the partition, except the read
commands, which drive the macros' pins directly.

The budgets were held against flat timing of the routed top, with each
level's netlist and extracted parasitics (``make huaihe_vrf-flat-timing``,
the run record "Closure of the top", clean-4 at commit 50acbb4). The worst
slack through each partition's functional ports, scan ports aside, was:

==============  ===================  ===================  ===================  ===================
Partition       Inputs, setup SS     Inputs, hold FF      Outputs, setup SS    Outputs, hold SS
==============  ===================  ===================  ===================  ===================
``u_slice0``    +203.0 ps            +34.9 ps             +123.5 ps            +17.0 ps
``u_slice1``    +18.0 ps             +35.1 ps             +112.0 ps            +21.9 ps
``u_slice2``    +121.8 ps            +24.7 ps             +154.1 ps            +25.0 ps
``u_slice3``    +6.2 ps              +25.3 ps             +101.4 ps            +21.9 ps
``u_mask``      +192.7 ps            +28.5 ps             +410.5 ps            +59.8 ps
==============  ===================  ===================  ===================  ===================

The inputs of the east slices meet their budget with the planned repeaters
and the routed ECO. Route-3 missed it by 16.5 and 11.8 ps, and the first
routed top by 87 and 269 ps. All inputs hold at FF. Flat timing sees the
clock tree and derates of a slice where the top's own timing sees the
latency of its view, and there the slices' permute outputs reach the
crossbar input registers earlier. The routed ECO therefore pads those hops
against a view 10% earlier than the slices' own derate. With 5% (route-5)
six endpoints missed hold by up to 3.5 ps. The budgets and the partition
constraints were not changed.

Common to both partitions:

==================  =====  ===================================================
Port                Dir    Description
==================  =====  ===================================================
``clk``             in     core clock
``rst_n``           in     core reset from the tree, synchronous
``hs_rst_n``        in     core-side handshake reset (both resets asserted)
``ring_clk``        in     ring clock
``ring_rst_n``      in     ring reset from the tree, synchronous to ring_clk
``ring_hs_rst_n``   in     ring-side handshake reset (both resets asserted)
``ring_in[3:0]``    in     ring nibble from the previous node
``ring_out[3:0]``   out    ring nibble, registered
``ring_loaded``     out    the core copy of the control register is loaded
``scan_en``         in     scan enable
``scan_in``         in     chain inputs (slice 8, mask 7)
``scan_out``        out    chain outputs (slice 8, mask 7)
==================  =====  ===================================================

``vrf_slice``:

====================  =====  =======  ======================================
Port                  Dir    Time     Description
====================  =====  =======  ======================================
``slice_id[1:0]``     in     static   slice number, ring node = 2 + id
``rd_en[3:0]``        in     *t+1*    bank read enable, to ``ren_in``
``rd_row[19:0]``      in     *t+1*    bank *b* row at ``[5b+4:5b]``
``opr_cap[2:0]``      in     *t+1*    operand slot captures in *t+2*
``opr_bank[5:0]``     in     *t+1*    bank of slot *k* at ``[2k+1:2k]``
``opr_hit[20:0]``     in     *t+1*    slot *k* offset *o* at ``[7k+o]``
``ex_valid``          in     *L+1*    an op left DA
``ex_op[5:0]``        in     *L+1*    opcode
``ex_ew[1:0]``        in     *L+1*    element width
``ex_imm[7:0]``       in     *L+1*    immediate
``ex_use[2:0]``       in     *L+1*    operand slots the op reads
``ex_wr``             in     *L+1*    the op writes a vector register
``ex_vd[6:0]``        in     *L+1*    vector destination
``be[15:0]``          in     *L+2*    byte enables of this slice's bytes
``kill``              in     *L+5*    the op in S2 is killed
``perm_res[127:0]``   in     *L+5*    crossbar result lane, into S3
``ld_take``           in     *e+2*    push ``ld_data`` into the load FIFO
``ld_data[127:0]``    in     *e+2*    middle station lane
``ld_wr``             in     *e+11*   pop the FIFO into the load write
                                      register, write at edge *e+12*
``ld_vd[6:0]``        in     *e+11*   destination of that write
``perr``              out    *L+4*    parity error in a byte taken from
                                      the SRAM by the op
``cmp_bits[15:0]``    out    *L+4*    compare bit of each element, at the
                                      element's lowest byte, else 0
``perm_data[127:0]``  out    *L+3*    operand slot 1 register (vs2)
``perm_idx[15:0]``    out    *L+3*    bits [3:0] of each 32-bit element of
                                      operand slot 0 (vs1)
====================  =====  =======  ======================================

Operand slots 0, 1 and 2 hold vs1, vs2 and vs3. Byte *b* of slice *s* is
register byte 16\ *s*\ +\ *b*, so ``be`` of slice *s* is bits 16\ *s*\ +15
to 16\ *s* of the mask partition's ``be``.

``vrf_mask``:

====================  =====  =======  ======================================
Port                  Dir    Time     Description
====================  =====  =======  ======================================
``mk_valid``          in     *L+1*    an op left DA
``mk_op[5:0]``        in     *L+1*    opcode
``mk_ew[1:0]``        in     *L+1*    element width
``mk_masked``         in     *L+1*    predicated op with a vector result
``mk_src1[5:0]``      in     *L+1*    ``msrc``
``mk_src2[5:0]``      in     *L+1*    ``vs1[5:0]`` for mask logic
``mk_dst[5:0]``       in     *L+1*    ``mdst``
``cmp_in[63:0]``      in     *L+4*    slice *s* compare bits at
                                      ``[16s+15:16s]``
``kill``              in     *L+5*    the op in MW is killed
``be[63:0]``          out    *L+2*    byte enables (all ones when not
                                      predicated)
``scl_value[63:0]``   out    *L+7*    MPOP or MFF result
====================  =====  =======  ======================================
