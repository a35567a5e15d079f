Bus latencies at the ports
==========================

The cluster has three fixed latencies. The load-return bus takes exactly
three cycles, a masked op runs five cycles behind its compare without a
stall, and a permute takes at most eight cycles from read to write. Each bus
between the partitions has the cycle that the plan gives it in "Partition
ports". The testbench reaches nothing inside the design, and each of these
cycles has to show at the ports of the cluster.

A bus inside the cluster shows only through results. An op placed at the
cycle of the bus, with other traffic on the bus just before and after it,
must still get the right value without a stall. We added a twelfth bench
run, ``latency``, that places ops at those cycles, and figures that report
the distances it reached.

The run's program, ``tests/cases/latency.hex`` and ``latency_words.hex``,
is written by ``tb/latency_cases.py`` with the run builder and reference
model of ``model/gen_cases.py`` (``python3 tb/latency_cases.py``). As in the
other runs, each value is read back through a compare and a find-first
whose scalar the model predicts, and each op marked strict must be taken
in its planned cycle.

What the bench measures
-----------------------

Times are those of the plan: *L* is an op's last DA cycle, *t* the DA cycle
of a read, *e* the cycle of a word on ``ldi_*`` and *c* an op's transfer.
A check is a bench error, so a run with a wrong cycle ends in BENCH FAIL.

.. list-table::
   :header-rows: 1

   * - Bus
     - Plan
     - What the bench sees at the ports
     - Figure or check
   * - load-return, ``ldi_*`` to ``ldo_*``
     - stations at edges *e*, *e+1*, *e+2*
     - in every cycle ``ldo_side[0]`` equals ``ldi_side[0]`` three cycles
       earlier, and the other bits the last valid word
     - ``load_bus_cycles`` = 3, checked in every cycle
   * - load taps, ``ld_take``, ``ld_data``
     - *e+2*
     - a load with other valid words one cycle before and after it is
       written with its own word
     - read-back
   * - load write, ``ld_wr``, ``ld_vd``
     - *e+11*, written at edge *e+12*
     - an op taken in exactly *e+11* reads the loaded value, and ops that
       write the same bank at edges *e+11* and *e+13* keep their results
     - ``load_use_cycles`` = 11, read-back
   * - read commands, ``rd_en``, ``rd_row``
     - *t+1*
     - readers 1, 2, 6, 7, 8 and 9 cycles behind their writer (7 takes the
       bypass at the write edge, 8 the SRAM)
     - ``bypass_cycles`` = 1, read-back
   * - op start, ``ex_valid``, ``ex_use``, ``ex_wr``, ``opr_cap``
     - *L+1*, *t+1*
     - as for the read commands
     - read-back
   * - other op commands, ``opr_hit``, ``opr_bank``, ``ex_op``, ``ex_imm``,
       ``ex_ew``, ``ex_vd``
     - *t+1*, *L+1*
     - eight ops in consecutive cycles that differ in every field, each
       reading the one before
     - ``bypass_cycles``, read-back
   * - mask commands, ``mk_*``
     - *L+1*
     - compares, mask logic and scalars in consecutive cycles
     - scalars, read-back
   * - byte enables, ``be``
     - *L+2*
     - predicated and plain ops in consecutive cycles, each with other
       enables, and a predicated op four and five cycles behind its compare
     - ``mask_loop_cycles`` = 4, read-back
   * - compares, ``cmp_bits``
     - *L+4*, mask written at edge *L+5*
     - six compares in consecutive cycles into distinct masks, read by MPOP
       and MFF in consecutive cycles, and a masked op, a scalar and a mask
       logic op four and five cycles behind a compare
     - ``mask_loop_cycles``, scalars, read-back
   * - permute out, ``perm_data``, ``perm_idx``
     - *L+3*
     - four permutes in consecutive cycles with other data and indices each
     - ``permute_cycles`` = 6 (7 with a bank conflict), read-back
   * - permute back, ``perm_res``
     - *L+5*, into S3
     - as above, and a reader four cycles behind a permute gets its result
       without a stall
     - ``permute_use_cycles`` = 4, read-back
   * - parity flags, ``perr``
     - *L+4*
     - the op that read the bad byte completes with ``cmp_retry`` and the
       op ahead of it without, and ``iss_ready`` is low from *c+6*
     - ``cmp_retry`` of every op, ``kill_ready_cycles`` = 6
   * - kill to the slices
     - *L+5*, op in S2
     - the op just ahead of a killed op keeps its write, and a killed op
       that writes its own source leaves the old value to its retry
     - read-back
   * - kill to the mask partition
     - *L+5*, op in MW
     - a killed compare is not counted in the mask partition's write count,
       read on the ring
     - ring status read
   * - scalar, ``scl_value``
     - *L+7*, ``scl_data`` in *L+8*
     - MPOP and MFF in consecutive cycles, each with its value in its
       completion cycle
     - ``scalar_cycles`` = 9, scalar of every op

``completion_cycles`` (9) is printed as well, from the transfer of each
unstalled op to its completion. Note that ``completion_cycles``,
``scalar_cycles`` and ``permute_cycles`` are counted by the completion
pipeline of the top, and they stay the same when a bus inside the cluster
is late. Such a bus is found by the read-back and the scalars. For that
reason each figure above is taken only from ops that completed without a
stall and without a retry in a run that passes.

The two limits of the specification need no separate check on the design.
The program takes a masked op four and five cycles after its compare, and a
reader four cycles after a permute, as strict ops, and the bench requires
each completion in the cycle that the stall rules of the interface give. A
late mask read or permute result therefore fails either a completion or a
read-back. A permute has at most two read cycles, and its read to write
time is at most 7 whenever its completion is on time. The one new check
guards the program instead. A run whose mask probes all lie past five
cycles fails with "no masked op read its compare's mask within 5 cycles
without a stall".

Runs
----

On RTL:

::

    signoff run signoff/huaihe_vrf.toml --only lock,design,bench,coverage -j 2 --out build/signoff/latency

    PASS  design       14 of 14 items passed, 22 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 119 s
    figures: ... bench_load_bus_cycles=3 bench_completion_cycles=9 bench_scalar_cycles=9
      bench_mask_loop_cycles=4 bench_permute_cycles=7 bench_kill_ready_cycles=6 bench_bypass_cycles=1
      bench_permute_use_cycles=4 bench_load_use_cycles=11

The ``latency`` run itself gave:

::

    FIGURE load_bus_cycles 3
    FIGURE mask_loop_cycles 4
    FIGURE permute_cycles 6
    FIGURE bypass_cycles 1
    FIGURE permute_use_cycles 4
    FIGURE load_use_cycles 11
    FIGURE completion_cycles 9
    FIGURE scalar_cycles 9
    FIGURE kill_ready_cycles 6
    428 commands, 1810 cycles, 212 completions (12 retried), ... 0 errors
    BENCH PASS

The twelve runs took 3.3 s of simulation together (the ``latency`` run
0.09 s), against the limit of 40 s. Coverage stays at 100% of lines and
branches.

On the top's netlists, with the partitions from RTL:

::

    signoff run signoff/huaihe_vrf.toml --only gatesim -j 2 --out build/signoff/latency-gatesim

    PASS  gatesim      24 of 24 items passed, 204 s

All twelve runs passed on the synthesized and on the final netlist of the
top, each from three random starts and from all ones, and the ``latency``
run printed the same nine figures as on RTL in each of them.

The sign-off configurations of the partitions run the same bench with the
partition netlist in place of ``u_slice0`` or ``u_mask``. Their design
files list the eleven earlier runs, and with the new bench code those
passed:

::

    signoff run signoff/vrf_mask.toml --only gatesim -j 2 --out build/signoff/latency-gatesim-vrf_mask
    PASS  gatesim      22 of 22 items passed, 139 s
    signoff run signoff/vrf_slice.toml --only gatesim -j 2 --out build/signoff/latency-gatesim-vrf_slice
    PASS  gatesim      22 of 22 items passed, 164 s

The ``latency`` run was then given to the partition netlists through
copies of their design files and configurations outside the repository,
which list that run alone. It passed on the synthesized and final netlist of
each partition from all four starts, with the same nine figures (``PASS
gatesim 2 of 2 items passed`` for each). The design files in the repository
do not list the run yet.

Bad inputs
----------

The check of the mask limit was shown to fail on a copy of the program with
its probes six cycles behind the compare, written outside the repository by
a copy of the generator:

::

    build/signoff/latency/bench/obj/bench +test=latency +cases=/tmp/lat/badcases +period_ns=1.111
    FIGURE mask_loop_cycles 6
    BENCH ERROR at cycle 1765: no masked op read its compare's mask within 5 cycles without a stall (best 6)
    BENCH FAIL

Every check of a bus was shown to fail on a copy of the RTL outside the repository
with one register added to a bus (late) or taken out of it (early). Each
copy got a separate copy of ``design.json`` and of the sign-off configuration,
and ran the whole bench:

::

    signoff run /tmp/latency-rtl/NAME/huaihe_vrf.toml --only bench -j 2 --out /tmp/latency-rtl/NAME/signoff

The table gives each copy's change, how many of the twelve runs failed,
which sections of the ``latency`` program had errors, and the first error of
the ``latency`` run. The sections are the program's steps in order: load
taps, back to back, byte enables, compares, permutes and kills. The runs
are those of the final programs, each copy's bench binary from the sign-off
run above being run again with the plusargs of ``design.json``, as the
command files beside its logs give them (the kill section was reworked after
the first round, see below).

.. list-table::
   :header-rows: 1

   * - Copy
     - Bus
     - Change
     - Runs failed (of 12)
     - Sections of ``latency`` with errors
     - First error of ``latency``
   * - ``exit_late``
     - load-return
     - ``ldo_*`` through one more register after the exit station
     - all 12
     - bus or ring checks
     - ``cycle 116: ldo_side[0] is 0, ldi_side[0] three cycles earlier was 1``
   * - ``exit_early``
     - load-return
     - the exit station fed from the entry station
     - all 12
     - bus or ring checks
     - ``cycle 115: ldo_side[0] is 1, ldi_side[0] three cycles earlier was 0``
   * - ``tap_take_late``
     - load taps
     - ``ld_take`` one cycle late
     - all 12
     - load taps, back to back, byte enables, compares, permutes, kills
     - ``cycle 377: command 132: scalar 180000000000000000, expected 18ffffffffffffffff``
   * - ``tap_data_late``
     - load taps
     - ``ld_data`` from a register behind the middle station
     - all 12
     - load taps, back to back, byte enables, compares, permutes, kills
     - ``cycle 376: command 131: scalar 300000000000000000, expected 30ffffffffffffffff``
   * - ``tap_both_late``
     - load taps
     - ``ld_take`` and ``ld_data`` both one cycle late
     - none
     - none
     - none
   * - ``load_write_late``
     - load write
     - ``ld_wr`` and ``ld_vd`` one cycle late
     - all 12
     - load taps, back to back, byte enables, compares, permutes, kills
     - ``cycle 372: command 129 (rob 0a): cmp_retry 1, expected 0``
   * - ``load_write_early``
     - load write
     - ``ld_wr`` and ``ld_vd`` from one stage earlier of the notice pipeline
     - 6: ``workload``, ``permute``, ``ring_reset``, ``random_1``, ``random_2``, ``latency``
     - load taps
     - ``cycle 404: command 138: scalar 320000000000000000, expected 32ffffffffffffffff``
   * - ``read_cmd_late``
     - read commands
     - ``rd_en`` and ``rd_row`` one cycle late
     - all 12
     - setup
     - ``cycle 298: command 113 (rob 02): cmp_retry 1, expected 0``
   * - ``op_start_late``
     - op start
     - ``opr_cap``, ``ex_use``, ``ex_valid`` and ``ex_wr`` one cycle late
     - all 12
     - load taps, back to back, byte enables, compares, permutes, kills
     - ``cycle 405: command 139: scalar 170000000000000000, expected 17ffffffffffffffff``
   * - ``op_fields_late``
     - other op commands
     - ``ex_op``, ``ex_imm``, ``ex_ew`` and ``ex_vd`` one cycle late
     - all 12
     - load taps, back to back, byte enables, compares, permutes, kills
     - ``cycle 405: command 139: scalar 170000000000000000, expected 17ffffffffffffffff``
   * - ``hit_late``
     - other op commands
     - ``opr_hit`` and ``opr_bank`` one cycle late
     - all 12
     - setup, load taps, back to back, byte enables, compares, permutes, kills
     - ``cycle 299: command 114 (rob 03): cmp_retry 1, expected 0``
   * - ``mask_cmd_late``
     - mask commands
     - every ``mk_*`` one cycle late
     - all 12
     - load taps, byte enables, compares, kills
     - ``cycle 376: command 131: scalar 300000000000000000, expected 30ffffffffffffffff``
   * - ``byte_enable_late``
     - byte enables
     - ``be`` one cycle late
     - all 12
     - byte enables, compares
     - ``cycle 1028: command 290: scalar 300000000000000004, expected 30ffffffffffffffff``
   * - ``byte_enable_early``
     - byte enables
     - the mask partition's byte-enable register taken out
     - all 12
     - byte enables, compares
     - ``cycle 1028: command 290: scalar 300000000000000000, expected 30ffffffffffffffff``
   * - ``compare_late``
     - compares
     - ``cmp_bits`` one cycle late into the mask partition
     - all 12
     - byte enables, compares, kills
     - ``cycle 1029: command 291: scalar 290000000000000000, expected 29ffffffffffffffff``
   * - ``compare_early``
     - compares
     - the slices' compare-bit register taken out
     - all 12
     - byte enables, compares, kills
     - ``cycle 1028: command 290: scalar 300000000000000006, expected 30ffffffffffffffff``
   * - ``perm_out_late``
     - permute out
     - ``perm_data`` and ``perm_idx`` one cycle late into the crossbar
     - 10: ``workload``, ``hazard``, ``ops``, ``mask``, ``permute``, ``ring_reset``, ``ring``, ``random_1``, ``random_2``, ``latency``
     - permutes
     - ``cycle 1287: command 377: scalar 210000000000000000, expected 21ffffffffffffffff``
   * - ``perm_back_late``
     - permute back
     - ``perm_res`` one cycle late
     - 10: ``workload``, ``hazard``, ``ops``, ``mask``, ``permute``, ``ring_reset``, ``ring``, ``random_1``, ``random_2``, ``latency``
     - permutes
     - ``cycle 1287: command 377: scalar 210000000000000000, expected 21ffffffffffffffff``
   * - ``perm_back_early``
     - permute back
     - the crossbar's output register taken out
     - 5: ``workload``, ``ops``, ``ring_reset``, ``random_1``, ``latency``
     - permutes
     - ``cycle 1287: command 377: scalar 210000000000000000, expected 21ffffffffffffffff``
   * - ``parity_late``
     - parity flags
     - ``perr`` one cycle late into the scheduler
     - 2: ``parity``, ``latency``
     - kills
     - ``cycle 1417: iss_ready high while a killed op's successors are in flight``
   * - ``parity_early``
     - parity flags
     - the slices' parity-flag register taken out
     - 2: ``parity``, ``latency``
     - kills
     - ``cycle 1419: command 385 (rob ad): cmp_retry 1, expected 0``
   * - ``kill_late``
     - kill to the slices
     - ``kill`` one cycle late
     - 1: ``latency``
     - kills
     - ``cycle 1468: command 398: scalar 6d0000000000000000, expected 6dffffffffffffffff``
   * - ``kill_early``
     - kill to the slices
     - ``kill`` straight from the scheduler's logic, without its register
     - 2: ``parity``, ``latency``
     - kills
     - ``cycle 1467: command 397: scalar 750000000000000000, expected 75ffffffffffffffff``
   * - ``mask_kill_late``
     - kill to the mask partition
     - ``mk_kill`` one cycle late
     - 2: ``parity``, ``latency``
     - bus or ring checks
     - ``cycle 1739: ring_out 0 in ring cycle 387, expected 7 (nibble 2 of a  read of node 1  st...``
   * - ``scalar_late``
     - scalar
     - ``scl_value`` one cycle late into the completion stage
     - all 12
     - load taps, compares, kills
     - ``cycle 376: command 131: scalar 300000000000000000, expected 30ffffffffffffffff``
   * - ``scalar_early``
     - scalar
     - the mask partition's scalar delay line one stage shorter
     - 6: ``workload``, ``ops``, ``mask``, ``core_reset``, ``random_1``, ``latency``
     - compares
     - ``cycle 1051: command 303: scalar 75000000000000000a, expected 75000000000000001e``

Most of these copies fail in all runs, because a late command or operand
bus corrupts nearly all results. The others fail in a few runs only:

- ``kill_late`` fails only in ``latency``, and no run before it caught the
  copy. A late kill lands on the op behind the killed one, which the flush
  kills anyway. Only the write of the killed op itself gets through, and
  its retry writes the same value unless the op writes its own source.
- ``mask_kill_late`` fails in ``parity`` and ``latency``, through the mask
  write count on the ring.
- ``kill_early``, ``parity_late`` and ``parity_early`` fail in ``parity``
  and ``latency``.
- ``load_write_early`` passed ``hazard`` and its load-to-use test. It
  fails in the load-tap section of ``latency``, where an op writes the
  load's bank at edge *e+11*, and in the runs with loads in a busy stream.
- ``perm_back_early`` passed ``permute``. The crossbar's input registers
  hold their value between permutes, so an early result is wrong only when
  another permute follows in the next cycle, as in ``latency``.
- ``scalar_early`` fails in the six runs with scalars in consecutive
  cycles.

In the first round the kill section ended each flush with a
read-modify-write, expecting a late kill to let the flush's last op write
twice. ``kill_late`` and ``mask_kill_late`` both passed the ``latency`` run
then. The section now kills an op that writes its own source, and reads the
mask partition's write count after a killed compare, and both copies fail.

What the ports cannot show
--------------------------

The ports fix the cycle of a bus only against the registers at its two
ends. A register moved from one bus to the next one on the same path, for
example from ``perm_data`` into the crossbar's output register or from
``cmp_bits`` into the mask write, changes no port, so the bench holds the
sum of such a path (read to write for a permute, compare to mask read for
the mask loop) and not each bus alone.

The load taps show this most plainly. ``ld_take`` and ``ld_data`` both one
cycle late (``tap_both_late``) passed all runs, because the FIFO entry is
only popped at *e+11* and the loaded value and its write edge do not
change.
Either signal late on its own pushes a neighbouring word and fails.

The write of a killed op is not seen through its register when the op
leaves its sources alone, because its retry writes the same value. The
``latency`` run therefore kills an op that writes its own source. A killed
compare cannot be seen that way at all, and only the mask partition's write
count on the ring shows a late kill there. A kill that reaches the mask
partition early was not tried.
