Placement of the partitions
===========================

Both partitions were taken through global and detailed placement at clk
1111 ps with ``make vrf_slice-place`` and ``make vrf_mask-place`` at commit
``ca31ad4``, four threads, slow and fast corners, ideal clocks.

=============  =============  ========  ======  ========  =========
Level          Core (um)      Placed    Util.   SLVT      WNS/TNS
=============  =============  ========  ======  ========  =========
``vrf_slice``  102.8 x 86.4   24,264    53%     14%       +72 ps/0
``vrf_mask``   40.6 x 82.1    10,001    51%     18%       +114 ps/0
=============  =============  ========  ======  ========  =========

The figures are before the clock tree, with placement parasitics and the
macro's typical view derated by 10%, so they are estimates.

The slice's worst path starts at the immediate-select register of the ALU,
which fans out to about 64 loads across all 128 bits and costs about 240 ps
before the adder. The path then runs through the prefix adder and the EX
output bypass into an operand register. The read path from the macros into
the operand registers has about 270 ps to spare. The mask partition's worst
path is the RA read: tag decode, the 40-way select, the same-cycle forward and
byte-enable expansion into the ``be`` register.

The first check of the placed slice with ``scripts/flow_check.tcl`` failed:

::

    FAIL supply pin place3447/VDD is not connected
    FAIL 3517 more supply pins are not connected

Buffers added by placement and repair have no supply connections until a
global connect, which the stock flow runs only in its final report. Both
partitions now run ``global_connect`` after detailed placement
(``flow/scripts/connect_supplies.tcl``), and the same database then passed
with no problem. The check was also seen to fail on a constraint file with a
port name that the design lacks and on one without port delays
(``tests/cases/flow_check_*.sdc``).

Not checked at this stage: hold at the fast corner, clock skew and the IR
drop of the grid.
