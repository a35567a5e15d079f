# Huaihe-VRF

Huaihe-VRF is the vector register and mask cluster of one core of a 64-core
server CPU. It holds 128 vector registers of 512 bits in 64 two-port SRAM
macros with byte parity, executes one 512-bit integer, shift, compare or
permute operation per cycle, keeps 40 mask registers, and carries the core's
576-bit load-return bus from the load-store unit to the floating-point
cluster. It is built in ASAP7 at 900 MHz as a top level (`huaihe_vrf`) with
two hardened partitions, the lane slice (`vrf_slice`, four copies) and the
mask partition (`vrf_mask`).

![Routed top: the west strip and the mask partition on the left, the four slices around the spine](doc/images/huaihe_vrf_eco_routed.png)

*The top after the functional ECO of release 1.0 (run clean-7 in `runs/runs.csv`, commit cdaa183).*

## Targets and results

The figures are those of run clean-7, one `make signoff` from a clean
checkout of commit cdaa183, which rebuilt release 1.0's levels and made
their ECO, unless the Run column names another. Bench figures come from the testbench on the
ECO's patched RTL and on the netlists in the sign-off runs. Timing, power and drop come
from the routed layouts with extracted parasitics. The register-file macro
has a typical-only view, and figures that involve it are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Operand bandwidth | ≥ 460.8 Gb/s | 460.85 Gb/s (354.5 on random tags) | bench `test=workload`, every sign-off run |
| Load-return bus latency | exactly 3 cycles | 3 | bench `test=workload` |
| Other buses between partitions | the cycle of `doc/plan.rst`, "Partition ports" | each held at its cycle (bypass 1, load to use 11, permute to use 4, scalar 9 cycles) | bench `test=latency`, `runs/bus-latency.rst` |
| Compare to masked op | ≤ 5 cycles, no stall | 4 | bench `test=mask` |
| Permute, read to write | ≤ 8 cycles | 7 (6 without a bank conflict) | bench `test=permute` |
| Core clock, setup at SS | 1.111 ns | mask +13.1 ps, slice +20.8 ps, top +46.6 ps | sign-off runs |
| Hold at SS and FF | ≥ 0 | mask +5.9 ps, slice +15.0 ps, top +9.7 ps | sign-off runs |
| Ring clock | 5.0 ns, 2.0 ns port budgets | met at every level | sign-off runs |
| Flat timing across levels, func and shift SS | setup and hold ≥ 0 | setup +6.2 ps, hold +10.6 ps | `make huaihe_vrf-flat-timing` |
| Flat timing across levels, func FF | setup and hold ≥ 0 | setup +281.0 ps, hold +5.9 ps | `make huaihe_vrf-flat-timing` |
| Cells | slice 22,000, mask 18,000, top 13,000 own, about 119,000 placed in all | missed: slice 24,188, mask 10,191, top 21,157 own (13,310 in the crossbar) at synthesis, 4 x 29,597 + 11,175 + 30,111 = 159,674 placed | sign-off runs |
| SLVT share | ≤ 28% | slice 12.3%, mask 16.8%, top 10.1% of cells (final netlists) | `make vt-share` |
| Outline | 1.6:1, long side east-west | 322.7 x 201.7 um, 1.600:1 (65,086 um2) | top |
| Channels between partitions | ≤ 12 um | 11.88 um (slice rows), 10.8 um (beside the mask partition) | top |
| Starting utilization | 52% | slice 51.8%, mask 52.3% of the core from synthesis | floorplan check |
| Static IR drop | ≤ 3% per rail (0.5% per partition, 2.5% top) | mask 0.165%, slice 0.467%, top 2.27% | sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | mask 30 and 16, slice 28 and 19, top 30 and 18 | sign-off runs, `runs/mutants.rst` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | sign-off runs |
| Scan chains | at most 600 flops, split by partition and clock | slice 401-402 and 80, mask 504-505 and 55, top 47 chains of 55 to 560 (its own `ring_clk` chain 90 with the ECO's six registers), all shifted clean | `make scan-shift-*` |

The cell count is a miss. The top's own logic is over its estimate because
of its one-rank crossbar (13,310 cells), and the mask partition is far below
its estimate even at 40 registers, the largest `MASK_REGS` of the range.
Layout adds 31,574 cells to the 128,100 of synthesis, and half of them are
the slices' hold buffers (3,976 in each slice).

No target is set for the clock trees. The table gives `clk` at SS from
`make *-clock-report` and the port skew from the sign-off runs (limit
55.5 ps). The top's port skew is the command's figure for the ECO's top.
On the base top, whose database is identical to release 1.0's, it measured
50.8 ps, where the command had given 36.4 ps in run clean-4.

| Level | Insertion delay | Skew | Port skew | Utilization |
|---|---|---|---|---|
| `vrf_slice` | 302-365 ps | 64 ps | 25.3 ps | 59.5% |
| `vrf_mask` | 273-319 ps | 46 ps | | 64.0% |
| `huaihe_vrf` | 658-770 ps | 112 ps | 51.5 ps | 72.4% with partitions |

## Status

The design is the top of release 1.0 (commit 2de89ff) with one functional
ECO, and its partitions as released. The ECO repairs two faults of release
1.0 in the top. A core reset of a single cycle let `iss_ready` rise for one
cycle during the reset, and two reset pulses close together could leave a
crossing's handshake with two transfers in flight (design review S5).
`rtl/` keeps release 1.0's RTL, the repairs and the tests that release 1.0
fails are in `eco/reset_fixes.patch`, and the ECO is a scripted stage on
release 1.0's routed top (`runs/reset-eco.rst`).

Run clean-7 was one call of `make signoff` from a clean checkout of commit
cdaa183. It rebuilt every level, and the final netlists and DEFs of the
three levels are identical to release 1.0's. It then made the ECO and ran
the command on each level and on the ECO:

| Configuration | Verdict |
|---|---|
| `vrf_slice` | **SIGNOFF PASS** (28 checks) |
| `vrf_mask` | **SIGNOFF PASS** (27 checks) |
| `huaihe_vrf`, release 1.0's top | **SIGNOFF PASS** (31 checks) |
| `huaihe_vrf_eco`, the ECO's top | **SIGNOFF PASS** (32 checks; 19 cells added, 4 removed, 30 nets rerouted) |

`make own-checks`, the last step of the same call, passed every check on
the final databases, the ECO's for the top: the four-state check, the
patched copy's four-state and reset-pair tests, flat timing at SS and FF in
both modes, scan shift through all 47 chains with all 4,006 flops of the
top on a chain, the clock reports, the floorplan checks and the SLVT share.
`signoff/pending` is empty, so the design is signed off. `make handoff` on
the same build wrote the 40 hand-off files, the top's from the ECO's
database.

Open items that do not fail a check are listed in the run records. When
`ld_take` and `ld_data` are both one cycle late, no port shows it
(`runs/bus-latency.rst`). Every surviving mutant of the last runs has a test
or a recorded equivalence proof (`runs/mutants.rst`). Every figure that
rests on the register-file macro's typical-only view is an estimate.

RTL freeze is declared on the RTL of commit a39c121 (`runs/rtl-freeze.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification: pipeline, floorplan, clocking), `interface.rst` (ports and behaviour), `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog, one module per file: `common/`, `top/`, `slice/`, `mask/` |
| `models/` | simulation models of the register-file macro and the clock-gate cell |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model and its generated run programs |
| `flow/` | constraints by level and mode, ORFS configurations and hooks, floorplan generators |
| `eco/` | the functional ECO of release 1.0: its patch to the RTL and tests, the edit and routing scripts of the top |
| `signoff/` | sign-off configurations and the locked limits of each level |
| `scripts/` | the project's own checks |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the sign-off of every
level, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, SymbiYosys (`sby`, for the mutants' equivalence checks) and Python 3. The main
targets are:

| Target | What it does |
|---|---|
| `make ci` | lock, design, bench, coverage and mutants on RTL, the same on the ECO's patched copy with its four-state and reset-pair tests, the slice flow through global placement with its checks, `signoff --early` on every level, and the four-state reset check |
| `make signoff` | every level from a clean checkout to GDS, the ECO of the top, the `signoff` command on each level and on the ECO (`signoff/huaihe_vrf_eco.toml`), then `make own-checks` |
| `make own-checks` | the project's own checks on the final databases, the ECO's for the top: four-state reset, the patched copy's four-state and reset-pair tests, flat timing, scan shift through every chain, clock report (utilization, insertion delay, skew), floorplan check and SLVT share |
| `make eco-src`, `make huaihe_vrf-eco` | the patched copy under `build/eco/src`; the ECO of the top into the `eco` variant of its work area |
| `make vrf_slice-views`, `make vrf_mask-views` | a partition to GDS and its LEF and Liberty at SS, TT and FF, one corner a session |
| `make huaihe_vrf-gds` | the top to GDS against the partition views (`TOP_VIEWS=interim` for placement before they exist), with a routed timing ECO on the extracted layout after detailed routing (`flow/huaihe_vrf/timing_eco.tcl`, `eco_route.tcl`) |
| `make huaihe_vrf-flat-timing` | flat timing of both levels with each level's netlist and extracted parasitics, func and shift at SS and FF |
| `make huaihe_vrf-bumps` | the bump feed points for the IR-drop check of the top, `signoff/huaihe_vrf.power.toml` |
| `make scan-shift-vrf_slice`, `-vrf_mask`, `-huaihe_vrf` | flush a pattern through every scan chain of a level's layout netlist |
| `make handoff` | the hand-off set of every level from the final databases under `build/handoff/`, with `MANIFEST.csv` (`doc/integration.rst`, "Hand-off set"). It needs `make huaihe_vrf-flat-timing` first for the budget SDC of the partitions |
| `make bus-plan` | the bus plan as built, read from the final database of the top into `doc/bus_plan_built.rst` |
| `make pin-table` | the top's ports by edge and layer, read from its final database into `doc/pins_built.rst` |
| `scripts/mutant_equiv.py` | equivalence checks of the surviving mutants against the original RTL in their cluster context (`runs/mutants.rst`) |
| `make fourstate`, `make lint` | four-state reset simulation in Icarus, Verilator lint |

The test command is:

    make ci

`build/` may be a link to a folder outside the checkout. Everything in it is
rebuilt from committed files.
