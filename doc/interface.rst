Huaihe-VRF interface
====================

Huaihe-VRF takes one renamed vector micro-op per cycle from the scheduler,
reads up to three 512-bit registers, executes one integer, permute, compare or
mask operation, and reports completion on the west edge. It also carries the
core's load-return bus from the south edge to the north edge and writes vector
loads into the register file.

Cycles are counted at the rising edge of ``clk``. Cycle *n* is the period that
ends with edge *n*. A transfer on a valid/ready link happens in cycle *n* when
both signals are high at edge *n*. An output that a register drives after edge
*n* is seen in cycle *n+1*.

Ports
-----

=================  =====  =====  ==========================================
Port               Dir    Width  Description
=================  =====  =====  ==========================================
``clk``            in     1      core clock, 900 MHz
``rst_n``          in     1      core reset, active low, asynchronous to
                                 ``clk`` at the pin
``ring_clk``       in     1      configuration ring clock, 200 MHz,
                                 asynchronous to ``clk``
``ring_rst_n``     in     1      ring reset, active low
``iss_valid``      in     1      micro-op valid
``iss_ready``      out    1      the cluster takes a micro-op this cycle
``iss_uop``        in     72     micro-op, see below
``scl_valid``      out    1      scalar result valid
``scl_data``       out    72     ``[63:0]`` value, ``[71:64]`` scalar tag
``cmp_valid``      out    1      completion valid
``cmp_rob``        out    8      ROB id of the completing op
``cmp_retry``      out    1      the op was killed and must be issued again
``ring_in``        in     4      ring nibble in, on ``ring_clk``
``ring_out``       out    4      ring nibble out, on ``ring_clk``
``ldi_data``       in     512    load-return data in (south edge)
``ldi_side``       in     64     load-return sideband in
``ldo_data``       out    512    load-return data out (north edge)
``ldo_side``       out    64     load-return sideband out
``scan_en``        in     1      scan shift enable, 0 in functional mode
``scan_in``        in     47     scan chain inputs
``scan_out``       out    47     scan chain outputs
=================  =====  =====  ==========================================

Each output is driven by a register, except ``scan_out`` in shift mode.
``scl_valid``, ``scl_data``, ``cmp_valid``, ``cmp_rob`` and ``cmp_retry`` are
registers of the completion stage. ``scl_data`` holds its last value while
``scl_valid`` is low, and is zero from cycle *j+5* of a core reset until the
first scalar result.

Micro-op
--------

==========  ========  =======================================================
Field       Bits      Meaning
==========  ========  =======================================================
opcode      [5:0]     operation, see the table of operations
ew          [7:6]     element width: 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits
vd          [14:8]    vector destination tag
vs1         [21:15]   vector source 1 tag
vs2         [28:22]   vector source 2 tag
vs3         [35:29]   vector source 3 tag
msrc        [41:36]   mask source tag
mdst        [47:42]   mask destination tag
masked      [48]      predicate the vector result by mask ``msrc``
rob         [56:49]   ROB id, returned on ``cmp_rob``
imm         [64:57]   immediate, sign-extended to the element width
sdst        [71:65]   scalar destination tag, returned on ``scl_data[70:64]``
==========  ========  =======================================================

A vector register is 512 bits, elements numbered from bit 0. Element *i* of
width *w* occupies bits ``[w*i+w-1 : w*i]``, and a register holds 512/*w*
elements. A mask register is 64 bits. Mask bit *i* belongs to element *i*.
There are 40 mask registers (tags 0 to 39). A mask tag of 40 or more reads as
zero and a write to it is dropped. ``scl_data[71]`` is always 0.

Operations
----------

Fields not named in a row are ignored. "imm" is the immediate sign-extended to
the element width. A vector result is written to ``vd``. Shift amounts are the
low log2(*w*) bits of the element or of ``imm``.

======  ==========  ========================================  ===============
Code    Name        Result                                    Reads
======  ==========  ========================================  ===============
0x00    NOP         nothing                                   none
0x01    VADD        vs1 + vs2, per element, modulo 2^w        vs1, vs2
0x02    VSUB        vs1 - vs2                                 vs1, vs2
0x03    VAND        vs1 & vs2                                 vs1, vs2
0x04    VOR         vs1 | vs2                                 vs1, vs2
0x05    VXOR        vs1 ^ vs2                                 vs1, vs2
0x06    VMIN        signed minimum                            vs1, vs2
0x07    VMAX        signed maximum                            vs1, vs2
0x08    VMINU       unsigned minimum                          vs1, vs2
0x09    VMAXU       unsigned maximum                          vs1, vs2
0x0A    VADDI       vs1 + imm                                 vs1
0x0B    VMV         vs1                                       vs1
0x0C    VSPLAT      imm in every element                      none
0x0D    VSEL        (vs1 & vs3) | (vs2 & ~vs3), bitwise       vs1, vs2, vs3
0x10    VSLL        vs1 << vs2                                vs1, vs2
0x11    VSRL        vs1 >> vs2, logical                       vs1, vs2
0x12    VSRA        vs1 >> vs2, arithmetic                    vs1, vs2
0x13    VSLLI       vs1 << imm                                vs1
0x14    VSRLI       vs1 >> imm, logical                       vs1
0x15    VSRAI       vs1 >> imm, arithmetic                    vs1
0x18    VCMPEQ      mask ``mdst`` = vs1 == vs2                vs1, vs2
0x19    VCMPNE      mask ``mdst`` = vs1 != vs2                vs1, vs2
0x1A    VCMPLT      mask ``mdst`` = vs1 < vs2, signed         vs1, vs2
0x1B    VCMPLTU     mask ``mdst`` = vs1 < vs2, unsigned       vs1, vs2
0x1C    VCMPLE      mask ``mdst`` = vs1 <= vs2, signed        vs1, vs2
0x1D    VCMPLEU     mask ``mdst`` = vs1 <= vs2, unsigned      vs1, vs2
0x20    VPERM       permute, see below                        vs1, vs2
0x28    MAND        mask ``mdst`` = m[msrc] & m[vs1[5:0]]     masks
0x29    MOR         mask ``mdst`` = m[msrc] | m[vs1[5:0]]     masks
0x2A    MXOR        mask ``mdst`` = m[msrc] ^ m[vs1[5:0]]     masks
0x2B    MANDN       mask ``mdst`` = m[msrc] & ~m[vs1[5:0]]    masks
0x30    MPOP        scalar = number of set bits of m[msrc]    mask
0x31    MFF         scalar = index of the lowest set bit of   mask
                    m[msrc], or all ones if none
======  ==========  ========================================  ===============

Other opcodes behave as NOP. A compare sets mask bit *i* for element *i*
and clears the mask bits from 512/*w* to 63. MPOP and MFF look only at mask
bits 0 to 512/*w* - 1. Mask logic works on all 64 bits and ignores ``ew``.

``masked`` applies only to operations with a vector result. When it is set,
byte *b* of ``vd`` (0 to 63) is written only if mask bit *b*/(*w*/8) of
``m[msrc]`` is set. The other bytes keep their old value, and a predicated
op must therefore name the register that holds the bytes to be kept as
``vd``.

**Permute.** With ``ew`` of 8, 16 or 32, the permute moves 32-bit elements.
Element *j* of the result (0 to 15) is element ``vs1[32*j+3 : 32*j]`` of
vs2. With ``ew`` of 64 it moves 64-bit elements, and element *j* (0 to 7)
is element ``vs1[64*j+2 : 64*j]`` of vs2. The other index bits are ignored.
``masked`` and the byte enables apply by ``ew`` as for any vector result.

Issue and completion
--------------------

An op whose transfer is in cycle *c* and that meets no stall completes in
cycle *c+9*. In that cycle ``cmp_valid`` is high, with ``cmp_rob`` set to
its ROB id and ``cmp_retry`` clear. A scalar op (MPOP, MFF) shows its result on
``scl_valid``/``scl_data`` in the same cycle as its completion. Ops complete in
the order they were accepted, one per cycle at most. A stall (see below) holds
an op in the decode stage and delays its completion and all later ones by the
same number of cycles.

The stages of an op without stalls are:

=====  ======  =========================================================
Cycle  Stage   Work
=====  ======  =========================================================
c      IS      transfer, issue register
c+1    DA      decode, read-bank arbitration, bypass selects, scoreboard
c+2    RA      read commands travel to the macros; mask read
c+3    RD      SRAM data, parity check, bypass mux, operand registers
c+4    EX      ALU, shifter, compare; permute operands leave the slices
c+5    KL      parity flags are combined into a kill
c+6    MW      mask register write
c+7            permute results reach the slices
c+8
c+9    WB      register write (at edge c+9), completion, scalar result
=====  ======  =========================================================

``iss_ready`` is a register. While it is high the cluster can take one op in
each cycle. The cluster accepts at least 64 consecutive ops without dropping
``iss_ready`` when each op reads its registers from distinct banks, no vector
load meets its write slot, no mask or permute dependency is closer than
stated below, no read falls at the edge of a predicated write of its
register, and no op is killed.

**Read after write.** Each read returns, byte by byte, the value written by
the youngest older op that wrote that byte, whatever the distance between
them. There is no stall for a dependency on an ALU, shift, move or splat
result, with one exception. A read whose macro latch would fall at the edge
of a predicated write of the same register (seven cycles after an unstalled
predicated producer) waits one cycle in DA, because the disabled bytes must
come from the SRAM and the macro does not define a row that is read and
written at the same edge.

A read of the result of a permute waits until the permute is three cycles
past EX. A consumer accepted four or more cycles after an unstalled permute
does not stall, and a nearer one stalls until then. The wait holds even
when a younger op writes the register again.

**Register banks.** Vector register *p* lives in bank ``p[1:0]``. Each bank
has one read port. The sources of an op that are distinct registers in one
bank are read in consecutive cycles, and the op spends one more cycle in DA
for each extra read in its busiest bank (a register named twice is read once).
For example, VADD with vs1 = 4 and vs2 = 8 spends two cycles in DA, and VSEL with three
distinct sources in one bank spends three. Schedulers should spread tags over
the banks.

**Masks.** A masked op, MPOP, MFF or mask logic op reads its masks in its RA
stage. A compare or mask logic op writes its mask in its MW stage. A mask read
in the same cycle as the write of that mask gets the new value. An op
accepted four or more cycles after an unstalled compare or mask logic op
therefore sees its mask without a stall. One accepted one to three cycles
after it waits in DA until its RA falls in or after the MW of the writer.
A mask tag of 40 or more makes no op wait.

Vector loads
------------

``ldi_side`` carries a valid bit, a vector-load bit and a destination tag:

=========  ======================================================
Bits       Meaning
=========  ======================================================
[0]        word valid
[1]        vector load: write ``ldi_data`` to register ``[8:2]``
[8:2]      vector destination tag
[63:9]     passed through, not read
=========  ======================================================

A word on ``ldi_*`` in cycle *e* is on ``ldo_*`` in cycle *e+3*, with or
without reset. ``ldo_side[0]`` always equals ``ldi_side[0]`` of cycle *e*.
The clock gates of the stations follow the valid bit. The other bits of
``ldo_data`` and ``ldo_side`` therefore equal those of the most recent valid
word, and hold while no valid word arrives.

A valid word with the vector-load bit set in cycle *e* is written, all 64
bytes, to its destination register at edge *e+12*. An op accepted in cycle
*e+11* or later reads the loaded value. An op accepted earlier that reads the
register, or any op that writes it between cycle *e* and edge *e+12*, gives
an undefined result. A load always gets its write slot. An op whose write
would fall at the same edge in the same bank waits in DA, before its first
read, until its slot is free. Words are taken from the cycle in which
``iss_ready`` first rises after a core reset. Words that arrive during reset
or initialization pass on the bus and are not written.

Parity, kill and retry
----------------------

Each stored byte carries an odd parity bit. Parity is checked on each byte
that an op takes from the SRAM, and not on bypassed bytes. A parity error in any
byte of any source kills the op. A killed op writes no vector register, no
mask register and no scalar result, and completes with ``cmp_retry`` set.

Once op *A* is killed, each op accepted after *A* is also killed and
completes with ``cmp_retry`` set, and ``iss_ready`` is low from cycle *c+6*
(with *c* the transfer cycle of an unstalled *A*) until all accepted ops
have completed, and is high again from the cycle after the last of them
completes. None of these ops changes any register. The register file
and masks therefore hold the state from before *A*, and the core issues *A*
and the ops after it again in order. A stored error fails again on each
retry. The core
treats a second retry of one ROB entry as an uncorrectable error.

After a core reset the cluster writes zero with good parity to all vector
registers. Mask registers reset to zero.

Resets
------

Both resets are active low and may be asserted at any time. At power-up
both must be asserted together, with both clocks running, for at least eight
``ring_clk`` cycles. Each is synchronized to its clock in the cluster and
reaches all registers of its domain four edges after the pin is sampled. No port accepts a transfer while
the logic behind it is in reset.

**Core reset.** Let ``rst_n`` be sampled low first at edge *j*. Ops that have
not completed by cycle *j+4* are dropped without completion.
``iss_ready`` is low from cycle *j+4*, and ``cmp_valid`` and ``scl_valid``
from cycle *j+5*, until new ops complete.

Let ``rst_n`` be sampled high first at edge *k*. The register file is then
initialized, and ``iss_ready`` is first high in cycle *k+41*, when the first
op can be accepted. This holds when ``ring_clk`` runs and ``ring_rst_n`` has
been high for at least eight ring cycles. Otherwise ``iss_ready`` rises at
*k+41* or at the first edge at which all control copies have been loaded,
whichever is later, and with ``ring_clk`` stopped it stays low until the clock
runs again. The copies load the reset values while ``ring_rst_n`` is low. A
core reset leaves the ring registers as they are, and the cluster reloads its
copies of them before ``iss_ready`` rises. The load-return bus passes words
through the whole reset.

**Ring reset.** Let ``ring_rst_n`` be sampled low first at ``ring_clk`` edge
*j*, and high first at edge *k*. Control registers are reset to zero. All
nodes enter reset together at edge *j+4*, and each node leaves reset in the
cycle that the nibble sent in cycle *k+4* reaches it. What happens to a packet
depends on the ring cycle *s* in which its first nibble is on ``ring_in``:

==================  ==========================================================
*s*                 Packet
==================  ==========================================================
*k+4* or later      served by all nodes
*j+4* to *k+3*      passes to ``ring_out`` seven ring cycles later unchanged
before *j+4*        can be cut by the reset (see below)
==================  ==========================================================

A packet that starts before *j+4* and still passes a node when the reset
reaches it is cut. The node it addresses handles the nibbles that reach it
up to edge *j+4* as usual and passes the later ones unchanged. Nibble 0 is
unchanged and nibbles 1 to 7 keep bit 3 clear, but their other bits are not
defined, because the cut depends on the place of the node in the ring.
Whatever the packet writes is cleared by the reset. For example, after a reset of one
cycle (*k = j+1*) a packet sent in cycle *k+3* passes unchanged, while one
sent in cycle *k+1* can be cut. From three cycles of reset on, a packet sent
in cycle *k+1* passes unchanged.

Traffic on the core side goes on during a ring reset. The core copies take
the reset values within eight ring cycles after *k+4*. A ring reset clears
the ring-side copies of the status registers, which hold the count again
within eight ring cycles after *k+4*, so a status read sent before *k+12*
can return zero.

Configuration ring
------------------

The ring is a 4-bit pipeline on ``ring_clk`` with one register in each node,
visited in this order: top (node 0), mask partition (node 1), slice 0 (node
2), slice 1 (node 3), slice 3 (node 5), slice 2 (node 4), and a plain register
in the top before ``ring_out``. A nibble on ``ring_in`` in ring cycle *r* is
on ``ring_out`` in cycle *r+7*, changed only by the node that a packet
addresses.

A packet has eight nibbles, sent in consecutive ring cycles. Only the first
nibble of a packet has bit 3 set, so a node always knows where a packet
starts, and a nibble with bit 3 set abandons any packet in progress. Between
packets the controller sends nibbles with bit 3 clear (idle).

======  ==========================================================
Nibble  Contents
======  ==========================================================
0       bit 3 = 1 (start), bits [2:0] = node
1       bit 0 = write, bit 1 = register (0 control, 1 status),
        bit 2 = done (sent as 0), bit 3 = 0
2 to 7  data bits [2:0], [5:3], [8:6], [11:9], [14:12] and [15] in
        bits [2:0] of each nibble, bit 3 = 0
======  ==========================================================

The addressed node sets done. On a read it replaces the data with the
register's value. On a write to a control register it loads the data, and
the data nibbles pass unchanged. A write to a status register is ignored but
marked done. A packet to a node number above 5 passes unchanged. The next
packet may start in the cycle after nibble 7.

Each node has a 16-bit control register on the ring side and a copy of it on
the core side, and a 16-bit status register counted on the core side with a
copy on the ring side. A copy follows its register within eight ring cycles.
Bit 15 of each control register toggles on each ring write to it and cannot
be written. Bits that a node does not define read as 0.

======  ==============================  ======================================
Node    Control                         Status
======  ==============================  ======================================
0 top   [3:0] issue gap: after each     ops killed (completions with
        transfer, ``iss_ready`` stays   ``cmp_retry``), saturating at 0xFFFF
        low for this many cycles.
        The gap after a transfer is
        the value that the copy holds
        in the cycle of that transfer
1 mask  [0] predication off: masked     mask register writes, saturating
        ops write every byte and keep
        their waits
2-5     [1:0] injection: 0 off, 1       ops of this slice with a parity
slice   read path, 2 stored, 3 off;     error, saturating
        [5:2] byte *b*; [12:6] tag *t*
======  ==============================  ======================================

A core reset clears the counts and a ring reset keeps them. Node 1 counts
the mask writes that are neither dropped nor killed. A slice counts each op
that takes a byte with a parity error from the SRAM, including one that a
flush kills.

Slice *s* covers bytes 16\ *s* to 16\ *s*\ +15 of each register, so byte
*b* of slice *s* is register byte 16\ *s*\ +\ *b*.

**Error injection.** A ring write that sets the injection field arms one
injection in that slice. Read path: the next SRAM read of register *t* in that
slice returns byte *b* with its parity bit inverted, so the op that takes that
byte from the SRAM is killed, and its retry passes. The next read of register
*t* fires the injection, also when that read takes byte *b* from the bypass,
and then it kills nothing. Stored: the next write of register *t* that enables
byte *b* stores that byte with its parity bit inverted, and each later op that
reads the byte from the SRAM is killed, until another write of the byte. An
injection fires once. Another ring write to the control register arms it
again. Each ring write replaces an injection that has not fired, so a write
with the field at 0 or 3 cancels it. After a core reset an injection that was
armed before the reset is not armed. Whether a ring write that reaches the
slice while the core is in reset, or before ``iss_ready`` first rises after
it, arms an injection is not defined. Software therefore arms injections only
while the cluster runs.

Requests that meet
------------------

=================================  ===========================================
Case                               Outcome
=================================  ===========================================
Read and write of one register     The read returns the new bytes. A read
at the same edge                   latched by the macro at the edge of an
                                   unpredicated write is served by the
                                   bypass. An op that would read at the edge
                                   of a predicated write waits one cycle.
Load and op on one bank's write    The load writes. The op waits in DA before
slot                               its first read until its slot is free.
Two or three sources in one bank   Read in consecutive cycles, one cycle each.
Op and a later op that reads its   Each op accepted after a killed op is
result, when the first is killed   killed too, and none uses its result.
Masked op and a compare delayed    The masked op waits in DA until its mask
by a stall                         read falls in or after the compare's
                                   mask write.
Ring write to a control register   The core copy takes the old value or the
while the core copy is loading     new one, not a mixture, and holds the
                                   new one within eight ring cycles.
Two writes of one register in      The younger write's bytes win, byte by
flight (a masked op over an        byte, for both the bypass and the SRAM.
older result)
=================================  ===========================================

Measured figures
----------------

=======================  ===================================================
Figure                   Definition
=======================  ===================================================
``operand_gbps``         512 bits times accepted ops per cycle, divided by
                         the clock period in ns, over a window of a
                         sustained conflict-free stream
``load_bus_cycles``      cycles from a word on ``ldi_*`` to the same word
                         on ``ldo_*``
``mask_loop_cycles``     smallest distance, in accepted-op cycles, from a
                         compare to a masked op that uses its result
                         without a stall
``permute_cycles``       cycles from the permute's register read (its RD
                         stage, three cycles after its transfer) to its
                         register write (its completion cycle)
=======================  ===================================================

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chain *i*
runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 are in the top,
8 to 14 in the mask partition, 15 to 22 in slice 0, 23 to 30 in slice 1, 31
to 38 in slice 2 and 39 to 46 in slice 3. The last chain of each group holds
the ring-clock registers of that level. In functional mode ``scan_en`` must
be 0.
