Mutants and coverage of the bench
=================================

``signoff run signoff/huaihe_vrf.toml --only mutants`` drew 30 mutants over
all modules and 20 in control logic. At commit ``c41eff8`` the bench caught
28 of 30 and 18 of 20 (the bars are 26 and 14), and coverage reached 90% of
lines and branches. The survivors were:

::

    survivor 13 (all): rtl/mask/vrf_mask_scalar.sv:74: bit 0 of a constant inverted in 'byte_first[g] = 3'(i);'
    survivor 24 (all): rtl/top/vrf_retire.sv:25: bit 45 of a constant inverted in 'if (!rst_n) begin'
    survivor 91 (control): rtl/slice/vrf_slice_pipe.sv:29: rst_n stuck at 1 as the condition of 'if (!rst_n) begin'
    survivor 101 (control): rtl/slice/vrf_slice_pipe.sv:61: stage_live[1] stuck at 1 in 'stage_live[1] && !stage_permute[1]'

The first two got better tests. The ``ops`` run now sends a mask with its
lowest set bit at every one of the 64 positions through MFF and MPOP at every
element width, and every run checks that ``scl_data`` is zero from the core's
release until the first scalar result (a rule the interface now states). With
them the bench catches 30 of 30 at commit ``abffa0b``.

The two control survivors remain, and no test has been found that can show
them:

- 91 drops the reset of the write pipeline's valid bits. The stages drain
  within six cycles after ``ex_valid`` falls, and every write that they could
  make during or right after the reset is overridden by the register-file
  initialization, which has priority at the write pins and lasts 32 cycles.
  The first op after a reset is accepted 37 cycles after the release.
- 101 loads S2 in every cycle instead of only behind a live S1. The data of
  a stage that is not live is never selected by the bypass or written, so
  only power changes.

Both were listed as weaknesses of the bench. Each now has an equivalence
proof (``pipe_live`` and ``pipe_load``, below). The design was not changed
for them.

Partition mutants
-----------------

The partitions draw their own mutants, through the cluster bench with the
partition as the instance under test (``signoff/vrf_mask.toml`` on
``dut.u_mask``, ``signoff/vrf_slice.toml`` on ``dut.u_slice0``). The mask
partition failed its bar with 25 of 30 caught, and the slice passed with 26
of 30. Every survivor pointed at a gap in the stimulus:

::

    survivor 1 (all): rtl/common/vrf_cg.sv:8: u_file.g_word[0].u_cg.scan_en stuck at 1 at pin SE of u_file.g_word[28].u_cg.u_icg
    survivor 9 (all): rtl/mask/vrf_mask_file.sv:57: 'read_tag_b == 6'(r)' stuck at 0, in the logic of u_file.stored_b
    survivor 13 (all): rtl/mask/vrf_mask_file.sv:35: u_file.g_word[36].load stuck at 0
    survivor 14 (all): rtl/slice/vrf_slice_operand.sv:92: 'flip_bank == bank_q' inverted, in the logic of g_operand[1].u_operand.g_byte[15].flip
    survivor 31 (all): rtl/slice/vrf_slice_operand.sv:108: '|byte_error' stuck at 0, in the logic of g_operand[2].u_operand.error

The bench never wrote and read back mask registers 24 to 39, read port b
(``vs1[5:0]`` of a mask logic op) only ever got a forwarded word, and the
parity run injected through operand slot 0 only. Three additions to the runs
close these gaps:

- ``mask`` gives each of the 40 mask registers a value with a population
  count of its own, then sends ops that name every tag as ``mdst`` without
  writing a mask (vector ops, MPOP, MFF, NOP, undefined opcodes) and compares
  to tags 40 to 63. Every register is then read on port a with MPOP and MFF,
  and on port b as ``MOR mdst=m, msrc=45, vs1=m``, whose result MPOP reads.
- ``parity`` arms a read-path injection at each of the 16 bytes of each
  slice and takes the register through vs1, vs2 and vs3 in turn (192 killed
  ops, each retried), with the status of every slice read afterwards.
- ``core_reset`` sets mask registers 16 to 39 to all ones before the first
  reset and reads all 40 after it. It then repeats six times a core reset of
  320 cycles during which node 1 (and, once, node 0) is written on the ring
  and ``ring_clk`` is stopped before the release. ``iss_ready`` must stay low
  until the ring clock runs again, and the first op, a predicated splat over
  an empty mask, must write every byte or none as the new control value
  says. The bench got a command that stops and restarts the ring clock.

A missing reset of mask register 20 was caught before only through the
simulator's initial value of that register, and slipped once the runs
changed, so the first reset now has something to clear in every register.

Results
-------

============================  =========================  =========================
Level                         Before (all, control)      After (all, control)
============================  =========================  =========================
vrf_mask                      25 of 30, 15 of 20 (fail)  30 of 30, 16 of 20
vrf_slice                     26 of 30, 19 of 20         28 of 30, 19 of 20
huaihe_vrf                    30 of 30, 18 of 20         30 of 30, 18 of 20
============================  =========================  =========================

The figures come from ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 8``, where bench and coverage passed
at every level. The top's figures before the change are those of the record
above, not a new run. The bars are 85% of 30 and 70% of 20. The parity run
grew from 3,800 to 31,000 cycles and takes about one second. Each new check
was first seen to fail on a copy of the RTL, kept outside the repository,
with the survivor's change made by hand.

Survivors that remain
---------------------

No test has been found for these, and we believe none exists that the
interface allows:

- ``vrf_cdc_word.sv:57``, the condition inverted for ``dst_data`` of the
  status crossing (mask and slice). The ring copy then takes the held word in
  every cycle but the capture, so it follows the count a few ring cycles
  earlier than the handshake would. The interface only promises the new value
  within eight ring cycles, and the bench reads a status no sooner.
- ``vrf_cdc_word.sv:53``, ``dst_loaded`` of the mask's control crossing not
  cleared by a core reset, and ``vrf_mask.sv:76``, the mask's handshake reset
  held high. All nodes run their handshakes in step, so the other nodes'
  loaded flags still hold ``iss_ready`` low, and the copies take the same
  values at the same edges.
- ``vrf_mask_scalar.sv:120``, the valid bits of the scalar delay line not
  reset. They drain within four cycles, and ``scl_data`` only takes the line
  behind a valid completion.
- ``vrf_slice_pipe.sv:29``, a byte enable of S5 set while the slice is in
  reset. The register-file initialization that follows every reset overrides
  the write pins for 32 cycles.
- ``vrf_cdc_word.sv:53`` in the slice, ``seen`` cleared instead of following
  the request while the core is in reset. The stale word that it captures at
  the release is replaced before ``iss_ready`` rises, and the slice's control
  copy only matters through the injection. A test for it was found later
  (slice 8 below).

The same mutant in the mask partition is caught by the stopped ring clock,
but in only one of the six repetitions, when the stop falls where the other
nodes' handshakes finish first. A trial with twelve stops at other offsets
caught nothing, so a change of the bench's timing can lose this catch.

The interface leaves undefined whether a ring write to an injection field
arms one when it lands while the core is in reset or initializing. For a
write that landed during a six-cycle core reset, we saw the RTL arm an
injection in some handshake phases and not in others, so no test covers the
case.

Survivors at commit 50acbb4
---------------------------

``signoff run signoff/vrf_mask.toml --only lock,design,bench,mutants -j 3``
and the same for ``signoff/vrf_slice.toml`` gave the figures of the table
above (mask 30 of 30 and 16 of 20, slice 28 of 30 and 19 of 20). The bench
caught the mask's ``seen`` mutant (mask 5) in the ``core_reset`` run. The
survivors were:

::

    mask 95 (control): rtl/common/vrf_cdc_word.sv:57: 'req_sync != seen' inverted as the condition of 'end else if (req_sync != seen) begin', in the logic of u_ring.u_stat_cdc.dst_data
    mask 100 (control): rtl/mask/vrf_mask_scalar.sv:120: u_file.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_scalar.stage_valid
    mask 105 (control): rtl/common/vrf_cdc_word.sv:53: u_ring.u_ctrl_cdc.dst_rst_n stuck at 1 in 'if (!dst_rst_n) begin', in the logic of u_ring.u_ctrl_cdc.dst_loaded
    mask 109 (control): rtl/mask/vrf_mask.sv:76: hs_rst_n_q stuck at 1
    slice 8 (all): rtl/common/vrf_cdc_word.sv:53: u_ring.u_ctrl_cdc.u_req_sync.stable stuck at 0 in 'if (!dst_rst_n) begin', in the logic of u_ring.u_ctrl_cdc.seen
    slice 9 (all): rtl/slice/vrf_slice_pipe.sv:29: bit 69 of a constant inverted in 'if (!rst_n) begin', in the logic of u_pipe.stage_be
    slice 91 (control): rtl/common/vrf_cdc_word.sv:57: 'req_sync != seen' inverted as the condition of 'end else if (req_sync != seen) begin', in the logic of u_ring.u_stat_cdc.dst_data

None of them changes a port of its partition in every case, so each one
needs the context that the cluster gives it. ``scripts/mutant_equiv.py``
checks a mutant in such a context. It makes the mutated copy of the RTL
from the original file and a patch in ``tests/cases/mutant_*.patch``, reads
both copies with ``read_slang``, and puts them side by side in a harness
from ``scripts/mutant_equiv/``, which drives both from the same inputs and
asserts that what the cluster can see of them is equal. The harness holds
the context (another ring node, the injection logic, or the point at which
the top samples a value) and the assumptions of its own case, each with its
reason. The reset tree, the clock ratio and the reset protocol that several
cases share are written once, in ``cluster_env.sv``. SymbiYosys then proves
the assertions with ABC's PDR from a start of zeros, with both clocks free
(multiclock). A case passes only on its expected result. A time-out or a
crash fails it.

::

    scripts/mutant_equiv.py                  # the six short cases, build/mutant_equiv/CASE/
    scripts/mutant_equiv.py CASE             # one case, also a long one
    scripts/mutant_equiv.py CASE --patch P   # one case with another patch

The two long cases carry time limits of their own and run only when named.
``mask_hs_reset`` took 47 minutes on a quiet machine and 70.5 minutes beside
a ``make signoff``, and a run with the harness before ``cluster_env.sv``,
beside two other proofs and a ``make signoff``, stopped undecided at a
75-minute limit. A run at commit ``2ec58c2``, beside the layout runs of the
top, proved it in 100 minutes, within the two hours it was then given. Its
limit is now six hours, since it took 2 h 18 min on the ECO's RTL without
the reset-spacing assumption. ``slice_seen`` expects NOT
EQUIVALENT, because slice 8 is caught by a test (below), and took 10, 25.6
and 15.5 minutes.

The check was seen to fail on mutations that are not equivalent. With
``tests/cases/mutant_scalar_early.patch``, which loads the scalar delay
line's second stage one cycle early, the ``scalar_valid`` case gives NOT
EQUIVALENT with a counterexample of eleven steps and exits with 1. With
``tests/cases/mutant_pipe_bad.patch``, which loads S2 behind the permute flag
of EX instead of S1, ``pipe_load`` gives NOT EQUIVALENT in two seconds.

==================  ==============  =====================================================  ===============
Survivor            Case            Context and assumptions                                Result
==================  ==============  =====================================================  ===============
mask 105            cdc_loaded      another node's control crossing with the same clocks   equivalent
                                    and resets, and the top's AND of the loaded flags
mask 100            scalar_valid    the top, which samples ``scl_value`` five edges after  equivalent
                                    the line's valid and drops ops at a core reset
slice 9             pipe_reset      byte enables compared from the third cycle after a     equivalent
                                    reset, the other outputs always
mask 95, slice 91   stat_copy       ring copies compared once the count and the resets     equivalent
                                    have been still for eight ring edges, with the clock
                                    ratio and the reset protocol
mask 109            mask_hs_reset   the whole mask partition, with ``ring_out`` compared   equivalent
                                    sixteen ring edges after the last op or reset
slice 8             slice_seen      the slice's control crossing and injection logic,      not equivalent,
                                    with ring writes only while the cluster runs           caught by a test
top 91              pipe_live       each stage's data compared while the stage holds an    equivalent
                                    op the cluster can read, enables and ``write_vd``
                                    always
top 101             pipe_load       as ``pipe_live``                                       equivalent
==================  ==============  =====================================================  ===============

What each proof shows:

- Mask 105 leaves the loaded flag of the mask's control copy set through a
  core reset. All six ring nodes take their clocks and their handshake
  resets through registers of equal depth from the same synchronizers, so
  their control crossings run in step, and the flag enters the cluster only
  through the top's AND of all six. The check puts an unmutated crossing
  beside the mask's and compares the AND and the mask's copy. It holds for
  any sequence of the two resets, with no assumption.
- Mask 100 lets the valid bits of the MPOP and MFF delay line run on through
  a core reset. The harness samples ``scl_value`` where the top does, five
  edges after the edge that takes the op's valid, and drops every op in
  flight at a reset. A trace of the ``mask``, ``ops`` and ``core_reset`` runs
  confirmed that offset at each of their 1,070 scalar results. The line's
  extra shifts only move values that no completion takes.
- Slice 9 sets byte 5 of S5's byte enables while the slice is in reset. It
  differs from the original in reset and for two cycles after, until the bit
  has left S6. In those cycles the register file's zero fill holds the write
  pins (``init_active`` is set by the same reset and lasts 32 cycles), the
  stored injection is disarmed, and no operand is captured, since the first
  op is accepted 41 cycles after the release. The check proves that the
  byte enables agree from the third cycle after a reset on and the other
  outputs always. The rest of the argument stands on those three facts of
  the RTL, which the check does not cover.
- Mask 95 and slice 91 let the ring copy of a status count take the held
  word in every cycle but the one of a request edge. The copy then follows
  the count sooner than the handshake would, but within the eight ring
  cycles that the interface allows, and a status read takes the copy as its
  command nibble passes. So the check compares the two copies wherever the
  count and both resets have been still for eight ring edges. It needs the
  clock ratio (four or five ``clk`` edges in each ring period, from 900 and
  200 MHz) and the power-up reset. With the handshake resets of the ECO of
  release 1.0 it holds for any later sequence of the two resets (run record
  "ECO of release 1.0").
- Mask 109 never resets the source side of the mask's status crossing. The
  handshake then runs through the power-up reset and comes out of it in
  another phase than the original, so the ring copy follows the count at
  other edges, again within eight ring cycles. ``hs_rst_n_q`` drives that
  crossing alone. ``mask_hs_reset`` puts the whole partition in the
  environment of ``stat_copy`` and compares ``ring_out`` sixteen ring edges
  after the last op or reset, and the loaded flag always. A status read sends
  the copy over seven ring cycles after its command nibble passes, so sixteen
  edges cover the copy's eight and the read.
- Top 91 lets the live bits of the slice's write pipeline run on through a
  reset, while the byte enables and permute flags are still cleared. Top 101
  loads S2's data register in every cycle in which S1 holds no permute. In
  both, the extra loads land only in stages that hold no op, whose byte
  enables are zero. ``pipe_live`` keeps its own copy of the live and permute
  flags, computed from the inputs as the original does, and proves that the
  byte enables and ``write_vd`` agree always, that a stage without an op has
  zero enables, and that each stage's data agrees while the stage holds an op
  (S1 and S2 of a permute aside, whose data enters at S3). Its one assumption
  is that ``be`` is zero without ``live``, as ``vrf_slice.sv`` drives it.
  The argument also rests on facts that the check does not cover. The
  register file writes and the operand bypass takes only bytes whose enable
  is set (``vrf_slice_regfile.sv`` write mask, ``vrf_slice_operand.sv``
  ``want``), and the scheduler holds back a read that would bypass from S1 or
  S2 of a permute (``perm_block`` in ``vrf_sched.sv``). We did not check the
  permute window values that feed ``perm_block``.

On release 1.0's RTL these cases held only with each reset asserted at
least eight ring cycles after the other. Without that assumption the check
found a counterexample for both the original and the mutant: with the two
reset pins pulsed within a few cycles of each other, a crossing's handshake
was left with two transfers in flight, after which the original copy
captured the held word at every ring edge. That is design review S5, which
the ECO repairs, and the environment in the patch drops the assumption.

The mask's ``seen`` mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mask 5 clears ``seen`` of the control crossing during a core reset instead
of letting it follow the request. The source side then waits through the
reset with a word taken before the ring write that the reset run sends, and
the copy takes that stale word at the release. It is replaced three ring
edges after the ring clock runs again. With the ring clock stopped over the
release, the other nodes need one, two or three edges for their first load,
depending on where the stop fell in their handshake (which repeats every
three ring cycles). The first op sees the stale predication switch only when
they need a single edge.

Tracing the ``core_reset`` run on a copy of the RTL with the mutation made
by hand showed why it is caught in one repetition of six. Each repetition
ends with the read-back of the splat's register, but the next repetition's
core reset follows its MFF by one cycle and drops it, so only the last
read-back ever completes. With an idle after the read-back in
``model/gen_cases.py`` the run checks all six, the unmutated RTL passes it,
and it catches the mutant in two repetitions, those whose stop fell one edge
before a handshake step. Letting the bench place each stop on the next ring
cycle with a given remainder modulo six after the ring reset's release,
rotating over the six repetitions, puts two of them on that phase whatever
the program's timing. With both changes the unmutated RTL passed all eleven
runs (3.7 s together) and the mutant failed ``core_reset`` in two
repetitions. Both changes are now in the generator and the testbench, and
``core_reset.hex`` was written again with them. The partition's run of
lock, design, bench, coverage and mutants then passed with 30 of 30 and 16
of 20, and its log of mask 5 has two bench errors in ``core_reset``, at
cycles 3398 and 5647.

The slice's ``seen`` mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slice 8 is the ``seen`` mutant in the slice. Its control copy matters
only through the injection logic and the loaded flag. With a ring write
that lands during a core reset the mutant arms an injection after it,
which the interface leaves undefined. ``slice_seen`` excludes such writes,
and its first attempt stopped at the 40-minute limit. The window that we expected from the handshake does
occur in simulation, and in a case that the interface defines. A ring
write loads the slice's control register at ring edge *E*, the source
starts a transfer of the old word at the same edge, and ``rst_n`` is
sampled low first at the next ``clk`` edge. The original follows the
request through the reset, so its first load after the release is the new
word, which only sets the injection's reference. The mutant clears
``seen``, captures the old word at the release and arms an injection when
the new word follows. In a trial with six-cycle resets, *E* was at
8558.870 ns and the reset was sampled at 8559.620 ns. At the release the
mutant loaded the old word 9645 and the original nothing, and 1679 then
armed the mutant only.

``core_reset`` now ends with twelve such writes to slice 0, each met by a
three-cycle core reset, and reads the tag's register once ``iss_ready``
is back. A core reset flagged ``after_write`` makes the bench sample
``rst_n`` low first at the first edge after the edge at which the last
ring write loads its register, and successive writes start four cycles
apart, over ten ring cycles. We ran the bench in a Verilator build of our
own with a copy of the RTL in which every slice's ring node has the
mutated crossing. The unmutated RTL passed all twelve runs, and the mutant
failed ``core_reset`` in three repetitions (cycles 7404, 7965 and 8423,
``cmp_retry`` 1 where 0 was expected). The partition's run of lock,
design, bench, coverage and mutants then passed, and it caught slice 8 in
``core_reset`` with errors at cycles 7395, 7956 and 8414. Slice 9 and
slice 91 were the only survivors of that run.

``scripts/mutant_equiv.py slice_seen --timeout 4500`` then gave NOT
EQUIVALENT after 10 minutes, with a counterexample of 191 steps, in
agreement with the test. We did not find out why it finished so much
sooner than the first attempt. With the environment in ``cluster_env.sv``
the case gave a counterexample of 188 steps after 25.6 minutes.

One-cycle core resets
~~~~~~~~~~~~~~~~~~~~~

With a one-cycle core reset in place of three, the unmutated RTL failed this
part of ``core_reset``, with ``iss_ready`` high for one cycle during the
reset. The cause was in the design, and the run record "RTL freeze" gives it
with the fix. ``core_reset`` now ends with resets of one, two and three
cycles in turn, and the unmutated RTL passes it. The slice's run of lock,
design, bench, coverage and mutants with these resets still caught slice 8
in ``core_reset``, and left slice 9 and slice 91 as its only survivors.

Every survivor of the last runs at each level now has a test or a recorded
equivalence proof.
