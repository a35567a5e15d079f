First synthesis of the partitions
=================================

Both partitions were synthesized by the flow (``make vrf_slice-synth``,
``make vrf_mask-synth``) from the full RTL at commit ``ca31ad4``, mapped to
the ASAP7 LVT, RVT and SLVT cells at the slow corner. The counts are those of
the flow's ``synth_stat`` report.

=============  ==========  ============  ==================  ===============
Level          Plan        Synthesized   Area (um2)          Note
=============  ==========  ============  ==================  ===============
``vrf_slice``  22,000      24,204        4,285 with macros   16 macros
``vrf_mask``   18,000      10,190        1,697               MASK_REGS = 40
=============  ==========  ============  ==================  ===============

The slice is 10% over its plan, which the 52% starting utilization absorbs.

The mask partition is far below its plan at every count in the allowed range.
A generic synthesis before the flow gave these mapped counts:

=============  ============
``MASK_REGS``  Mapped cells
=============  ============
24             5,381
32             6,515
40             7,588
=============  ============

So ``MASK_REGS`` was set to 40, the count nearest the plan, and the planned
size of the mask partition in the plan is corrected to about 10,000 cells.
Nothing was added to reach a size.

An earlier synthesis of the slice, before the prefix adder, had a ripple
carry in the 64-bit adder and a worst slack of -1.2 ns at a generic mapping.
The adder is now a hand-written prefix adder with a carry stop above each
byte.
