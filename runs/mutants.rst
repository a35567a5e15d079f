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
