# Huaihe-VRF

Huaihe-VRF is the vector register and mask cluster of one core of a 64-core
server CPU. It holds 128 vector registers of 512 bits in 64 two-port SRAM
macros with byte parity, executes one 512-bit integer, shift, compare or
permute operation per cycle, keeps 40 mask registers, and carries the core's
576-bit load-return bus from the load-store unit to the floating-point
cluster. It is built in ASAP7 at 900 MHz as a top level (`huaihe_vrf`) with
two hardened partitions, the lane slice (`vrf_slice`, four copies) and the
mask partition (`vrf_mask`).

![Placed top: the west strip and the mask partition on the left, the four slices around the spine](doc/images/huaihe_vrf_placed.png)

*The top after detailed placement (run place-1 of `runs/runs.csv`, commit
10b41b5), with interim partition views.*

The design is **not signed off**. This checkout holds the RTL, the
testbench, the constraints and the flow through detailed placement of every
level. Scan insertion, clock trees, routing and the partitions' views are in
the flow, but no level has a final routed database yet, so there is no GDS,
no hand-off view and no full sign-off run; these are the next work.

## Targets and results

Measured figures come from the bench on RTL (`signoff run signoff/huaihe_vrf.toml
--only design,bench`) and from placed databases with ideal clocks, so the
timing figures are estimates; the register-file macro has a typical-only view.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Operand bandwidth | ≥ 460.8 Gb/s | 460.85 Gb/s (354.5 on random tags) | bench `test=workload`, abffa0b |
| Load-return bus latency | exactly 3 cycles | 3 | bench `test=workload`, abffa0b |
| Compare to masked op | ≤ 5 cycles, no stall | 4 | bench `test=mask`, abffa0b |
| Permute, read to write | ≤ 8 cycles | 7 (6 without a bank conflict) | bench `test=permute`, abffa0b |
| Core clock, setup at SS | 1.111 ns | slice +72 ps, mask +114 ps, top +64.8 ps (placed, ideal clocks) | place-1, ca31ad4 / 10b41b5 |
| Hold at SS and FF | ≥ 0 | not run | |
| Ring clock | 5.0 ns, 2.0 ns port budgets | constrained; not timed after routing | |
| Cells | slice 22,000, mask 10,000 (18,000 first planned), top 21,000 own (13,000 first planned) | 24,204, 10,190, 21,157 | synth-1 |
| SLVT share | ≤ 28% | slice 14%, mask 18% (placed) | place-1 |
| Outline | 1.6:1, long side east-west | 317.1 x 198.2 um, 1.600:1 | place-1 (top) |
| Channels between partitions | ≤ 12 um | 10.8 um | place-1 (top) |
| Starting utilization | 52% | slice 51.8%, mask 50.9% | place-1 |
| Routing layers | slice M1-M6, mask M1-M5, top M1-M7 | set in the flows; not routed yet | |
| Static IR drop | ≤ 3% per rail (0.5% per partition, 2.5% top) | not run | |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | mutants-2, abffa0b |
| Scan chains | at most 600 flops, split by partition and clock | slice 401-402 and 80, shifted clean; mask had 605-606 with five chains, now seven | scan-1 |
| Coverage | 90% of lines and branches | passed | CI |

What is closed: the specification, the review table, the whole RTL at full
size, the self-checking bench with its reference model, constraints for both
modes at every level, placement of every level within 5% of the period, the
four-state reset check, and the scan shift simulation of the slice (see
`runs/scan-chains.rst`). What is open: the shift simulation of the mask
partition with its seven chains and of the top, routed databases, GDS and
the hand-off views, the full sign-off run of every level with its pending
list, flat timing, hold, IR drop and RTL freeze.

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

The project needs the `signoff` command (sign-off of every level), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants on RTL, the slice's flow through global placement with its checks, `signoff --early` on every level, and the floorplan check |
| `make vrf_slice-place`, `make vrf_mask-place`, `make huaihe_vrf-place` | a level through global and detailed placement in `build/<level>/` (the top needs the partitions' views, or `TOP_VIEWS=interim`) |
| `make fourstate` | four-state reset simulation in Icarus: no control output unknown after reset |
| `make lint` | Verilator lint of the whole RTL |
| `make scan-shift-vrf_slice`, `-vrf_mask`, `-huaihe_vrf` | flush a pattern through every scan chain of a stitched database |

The test command is:

    make ci

`build/` may be a link to a folder outside the checkout; everything in it is
rebuilt from committed files.
