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

Both are listed as weaknesses of the bench. The design was not changed.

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
  copy only matters through the injection. It shows as an injection armed by
  a ring write that meets a short core reset, and the interface leaves that
  case undefined (see below).

The same mutant in the mask partition is caught by the stopped ring clock,
but in only one of the six repetitions, when the stop falls where the other
nodes' handshakes finish first. A trial with twelve stops at other offsets
caught nothing, so a change of the bench's timing can lose this catch.

The interface leaves undefined whether a ring write to an injection field
arms one when it lands while the core is in reset or initializing. For a
write that landed during a six-cycle core reset, we saw the RTL arm an
injection in some handshake phases and not in others, so no test covers the
case.
