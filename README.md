# Huaihe-VRF

Huaihe-VRF is the vector register and mask cluster of one core of a 64-core
server CPU. It holds 128 vector registers of 512 bits in 64 two-port SRAM
macros with byte parity, executes one 512-bit integer, shift, compare or
permute operation per cycle, keeps 40 mask registers, and carries the core's
576-bit load-return bus from the load-store unit to the floating-point
cluster. It is built in ASAP7 at 900 MHz as a top level (`huaihe_vrf`) with
two hardened partitions, the lane slice (`vrf_slice`, four copies) and the
mask partition (`vrf_mask`).

@PICTURE@

The design is **not signed off**. This checkout holds the RTL, the
testbench, the constraints and the flow through global placement of every
level; routing, GDS and the full sign-off run are the next work.

## Targets and results

@TABLE@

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
Icarus Verilog, KLayout and Python 3. `make` with no target lists nothing;
the main targets are:

| Target | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants on RTL, the slice's flow through global placement with its checks, `signoff --early` on every level, and the floorplan check |
| `make vrf_slice-place`, `make vrf_mask-place`, `make huaihe_vrf-place` | a level through global and detailed placement in `build/<level>/` |

The test command is:

    make ci

`build/` may be a link to a folder outside the checkout; everything in it is
rebuilt from committed files.
