# Huaihe-VRF

Huaihe-VRF is the vector register and mask cluster of one core of a 64-core
server CPU. It holds 128 vector registers of 512 bits in 64 two-port SRAM
macros with byte parity, executes one 512-bit integer, shift, compare or
permute operation per cycle, keeps 40 mask registers, and carries the core's
576-bit load-return bus from the load-store unit to the floating-point
cluster. It is built in ASAP7 at 900 MHz as a top level (`huaihe_vrf`) with
two hardened partitions, the lane slice (`vrf_slice`, four copies) and the
mask partition (`vrf_mask`).

![Routed top: the west strip and the mask partition on the left, the four slices around the spine](doc/images/huaihe_vrf_routed.png)

*The top after detailed routing and its routed ECO (run route-5 of the top in `runs/runs.csv`).*

## Targets and results

Bench figures come from the testbench on RTL and on the partition netlists
in their sign-off runs. Timing, power and drop come from the routed layouts
with extracted parasitics. The register-file macro has a typical-only view,
and figures that involve it are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Operand bandwidth | ≥ 460.8 Gb/s | 460.85 Gb/s (354.5 on random tags) | bench `test=workload`, every sign-off run |
| Load-return bus latency | exactly 3 cycles | 3 | bench `test=workload` |
| Compare to masked op | ≤ 5 cycles, no stall | 4 | bench `test=mask` |
| Permute, read to write | ≤ 8 cycles | 7 (6 without a bank conflict) | bench `test=permute` |
| Core clock, setup at SS | 1.111 ns | mask +13.1 ps, slice +20.8 ps, top +43.5 ps | sign-off runs, `runs/signoff.csv` |
| Hold at SS and FF | ≥ 0 | mask +5.9 ps, slice +15.0 ps, top +9.7 ps | sign-off runs |
| Ring clock | 5.0 ns, 2.0 ns port budgets | met at every level | sign-off runs |
| Flat timing across levels, func and shift SS | setup and hold ≥ 0 | setup +11.0 ps, hold -3.5 ps (TNS -13.8 ps, six crossbar inputs from the slice permute outputs) | `make huaihe_vrf-flat-timing` on top route-5 |
| Flat timing across levels, func FF | setup and hold ≥ 0 | setup +280.0 ps, hold +5.9 ps | `make huaihe_vrf-flat-timing` on top route-5 |
| Cells | slice 22,000, mask 10,000, top 21,000 own | 24,188, 10,191, 21,157 (synthesis) | sign-off runs |
| SLVT share | ≤ 28% | slice 12.3%, mask 16.8%, top 10.1% of cells (final netlists) | `make vt-share` |
| Outline | 1.6:1, long side east-west | 322.7 x 201.7 um, 1.600:1 (65,086 um2) | top route-5 |
| Channels between partitions | ≤ 12 um | 11.88 um (slice rows), 10.8 um (beside the mask partition) | top route-5 |
| Starting utilization | 52% | slice 51.8%, mask 52.3% of the core from synthesis | floorplan check |
| Static IR drop | ≤ 3% per rail (0.5% per partition, 2.5% top) | mask 0.165%, slice 0.467%, top 2.27% | sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control | mask 30 and 16, slice 28 and 19, top 30 and 18 | sign-off runs, `runs/mutants.rst` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | sign-off runs |
| Scan chains | at most 600 flops, split by partition and clock | slice 401-402 and 80, mask 504-505 and 55, top 47 chains of 55 to 560, all shifted clean | `make scan-shift-*` |

No target is set for the clock trees. The table gives `clk` at SS from
`make *-clock-report` and the port skew from the sign-off runs (limit
55.5 ps).

| Level | Insertion delay | Skew | Port skew | Utilization |
|---|---|---|---|---|
| `vrf_slice` | 302-365 ps | 64 ps | 25.3 ps | 59.5% |
| `vrf_mask` | 273-319 ps | 46 ps | | 64.0% |
| `huaihe_vrf` | 659-772 ps | 113 ps | 42.3 ps | 72.4% with partitions |

## Status

Each level was signed off by `signoff run` on its routed GDS in both modes,
`func` and `shift`. The figures are in `runs/signoff.csv`.

| Level | Verdict | What fails |
|---|---|---|
| `vrf_mask` | **SIGNOFF PASS** | nothing |
| `vrf_slice` | **SIGNOFF PASS** | nothing |
| `huaihe_vrf` | **SIGNOFF PASS** | nothing |

All three levels were built from a clean checkout with `make signoff`
(`runs/top-closure.rst`, "Route-5 from a clean checkout"). That run was not
one uninterrupted call, and the record says where it was stopped and
resumed. The top is route-5. It keeps the floorplan, repeater plan, spine
bands and scripted clock tree of route-3 and adds a routed timing ECO on the
extracted layout after detailed routing (clock-pin slew, slew, setup and
hold), after which the whole top is routed again.

`make own-checks` passes the four-state reset check, scan shift through all
47 chains, the clock reports, the floorplan checks and the SLVT share. The
one open item is flat timing across the levels (`make
huaihe_vrf-flat-timing`), which misses hold at SS as given in the table
above. It stands in `signoff/pending` with its figure and cause.

RTL freeze is declared on the RTL of commit a39c121 (`runs/rtl-freeze.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification: pipeline, floorplan, clocking), `interface.rst` (ports and behaviour), `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog, one module per file: `common/`, `top/`, `slice/`, `mask/` |
| `models/` | simulation models of the register-file macro and the clock-gate cell |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model and its generated run programs |
| `flow/` | constraints by level and mode, ORFS configurations and hooks, floorplan generators |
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
| `make ci` | lock, design, bench, coverage and mutants on RTL, the slice flow through global placement with its checks, `signoff --early` on every level, and the four-state reset check |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command on each, then `make own-checks` |
| `make own-checks` | the project's own checks on the final databases: four-state reset, flat timing, scan shift through every chain, clock report (utilization, insertion delay, skew), floorplan check and SLVT share |
| `make vrf_slice-views`, `make vrf_mask-views` | a partition to GDS and its LEF and Liberty at SS, TT and FF, one corner a session |
| `make huaihe_vrf-gds` | the top to GDS against the partition views (`TOP_VIEWS=interim` for placement before they exist), with a routed timing ECO on the extracted layout after detailed routing (`flow/huaihe_vrf/timing_eco.tcl`, `eco_route.tcl`) |
| `make huaihe_vrf-flat-timing` | flat timing of both levels with each level's netlist and extracted parasitics, func and shift at SS and FF |
| `make huaihe_vrf-bumps` | the bump feed points for the IR-drop check of the top, `signoff/huaihe_vrf.power.toml` |
| `make scan-shift-vrf_slice`, `-vrf_mask`, `-huaihe_vrf` | flush a pattern through every scan chain of a level's layout netlist |
| `make handoff` | the hand-off set of every level from the final databases under `build/handoff/`, with `MANIFEST.csv` (`doc/integration.rst`, "Hand-off set"). It needs `make huaihe_vrf-flat-timing` first for the budget SDC of the partitions |
| `make bus-plan` | the bus plan as built, read from the final database of the top into `doc/bus_plan_built.rst` |
| `scripts/mutant_equiv.py` | equivalence checks of the surviving mutants against the original RTL in their cluster context (`runs/mutants.rst`) |
| `make fourstate`, `make lint` | four-state reset simulation in Icarus, Verilator lint |

The test command is:

    make ci

`build/` may be a link to a folder outside the checkout. Everything in it is
rebuilt from committed files.
