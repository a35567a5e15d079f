#!/usr/bin/env python3
"""Equivalence check of a mutated RTL module against the original, in a context."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTEXTS = os.path.join(ROOT, "scripts", "mutant_equiv")
ENVIRONMENT = "cluster_env.sv"

# Each case names the module that is read twice (original as gold, patched as
# gate), its files, the patch that makes the mutant, and the context harness.
# A harness may use more copies of the original module under other names, and
# other original modules of the cluster (shared, read once). Every harness is
# read together with the cluster's clock and reset environment, which holds a
# vrf_rst, so a case whose harness uses it lists vrf_rst as shared. A case
# marked with a time limit of its own runs only when named.
CASES = {
    "cdc_loaded": {
        "module": "vrf_cdc_word",
        "files": ["rtl/common/vrf_sync.sv", "rtl/common/vrf_cdc_word.sv"],
        "patch": "tests/cases/mutant_cdc_loaded.patch",
        "harness": "cdc_loaded.sv",
        "copies": ["other"],
        "shared": {},
    },
    "scalar_valid": {
        "module": "vrf_mask_scalar",
        "files": ["models/ICGx1_ASAP7_75t_L.v", "rtl/common/vrf_cg.sv", "rtl/mask/vrf_mask_scalar.sv"],
        "patch": "tests/cases/mutant_scalar_valid.patch",
        "harness": "scalar_valid.sv",
        "copies": [],
        "shared": {},
    },
    "stat_copy": {
        "module": "vrf_cdc_word",
        "files": ["rtl/common/vrf_sync.sv", "rtl/common/vrf_cdc_word.sv"],
        "patch": "tests/cases/mutant_stat_copy.patch",
        "harness": "stat_copy.sv",
        "copies": [],
        "shared": {"vrf_rst": ["rtl/common/vrf_sync.sv", "rtl/top/vrf_rst.sv"]},
    },
    "mask_hs_reset": {
        "module": "vrf_mask",
        "files": ["models/ICGx1_ASAP7_75t_L.v", "rtl/common/vrf_cg.sv", "rtl/common/vrf_sync.sv",
                  "rtl/common/vrf_cdc_word.sv", "rtl/common/vrf_ring_node.sv", "rtl/mask/vrf_mask.sv",
                  "rtl/mask/vrf_mask_byte_enable.sv", "rtl/mask/vrf_mask_compact.sv", "rtl/mask/vrf_mask_file.sv",
                  "rtl/mask/vrf_mask_scalar.sv"],
        "patch": "tests/cases/mutant_mask_hs_reset.patch",
        "harness": "mask_hs_reset.sv",
        "copies": [],
        "shared": {"vrf_rst": ["rtl/common/vrf_sync.sv", "rtl/top/vrf_rst.sv"]},
        # 138 minutes alone on the ECO's RTL without the reset-spacing
        # assumption, and load has doubled its time before
        "timeout": 21600,
    },
    "slice_seen": {
        "module": "vrf_cdc_word",
        "files": ["rtl/common/vrf_sync.sv", "rtl/common/vrf_cdc_word.sv"],
        "patch": "tests/cases/mutant_cdc_seen.patch",
        "harness": "slice_seen.sv",
        "copies": ["other"],
        "shared": {"vrf_rst": ["rtl/common/vrf_sync.sv", "rtl/top/vrf_rst.sv"],
                   "vrf_slice_inject": ["rtl/slice/vrf_slice_inject.sv"]},
        "timeout": 4500,
        "expect": "NOT EQUIVALENT",
    },
    "pipe_reset": {
        "module": "vrf_slice_pipe",
        "files": ["models/ICGx1_ASAP7_75t_L.v", "rtl/common/vrf_cg.sv", "rtl/slice/vrf_slice_pipe.sv"],
        "patch": "tests/cases/mutant_pipe_reset.patch",
        "harness": "pipe_reset.sv",
        "copies": [],
        "shared": {},
    },
    "pipe_live": {
        "module": "vrf_slice_pipe",
        "files": ["models/ICGx1_ASAP7_75t_L.v", "rtl/common/vrf_cg.sv", "rtl/slice/vrf_slice_pipe.sv"],
        "patch": "tests/cases/mutant_pipe_live.patch",
        "harness": "pipe_live.sv",
        "copies": [],
        "shared": {},
    },
    "pipe_load": {
        "module": "vrf_slice_pipe",
        "files": ["models/ICGx1_ASAP7_75t_L.v", "rtl/common/vrf_cg.sv", "rtl/slice/vrf_slice_pipe.sv"],
        "patch": "tests/cases/mutant_pipe_load.patch",
        "harness": "pipe_live.sv",
        "copies": [],
        "shared": {},
    },
}


def fail(message, code=1):
    print(f"mutant_equiv: {message}", file=sys.stderr)
    sys.exit(code)


def run(command, cwd, log, timeout):
    """Returns the exit code, or None after a time-out, which ends the whole process group."""
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def make_sources(case, patch, work):
    """Copies the original files twice and applies the patch to the second set."""
    for side in ("gold", "gate"):
        for name in case["files"]:
            target = os.path.join(work, side, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(os.path.join(ROOT, name), target)
    code = run(["patch", "-p1", "--batch", "--forward", "-i", patch], os.path.join(work, "gate"),
               os.path.join(work, "patch.log"), 60)
    if code != 0:
        fail(f"{patch} does not apply (patch.log)")
    changed = [n for n in case["files"]
               if open(os.path.join(work, "gold", n)).read() != open(os.path.join(work, "gate", n)).read()]
    if not changed:
        fail(f"{patch} changes none of {', '.join(case['files'])}")
    return changed


def build_model(name, case, work, timeout):
    module = case["module"]
    gold = " ".join(os.path.join("gold", n) for n in case["files"])
    gate = " ".join(os.path.join("gate", n) for n in case["files"])
    copies = "".join(f"copy gold {c}; " for c in case["copies"])
    shared = "".join(f"read_slang --top {m} {' '.join(os.path.join(ROOT, f) for f in files)}; "
                     for m, files in case["shared"].items())
    harness = " ".join(os.path.join(CONTEXTS, f) for f in (ENVIRONMENT, case["harness"]))
    script = (f"read_slang --top {module} {gold}; rename {module} gold; {copies}"
              f"read_slang --top {module} {gate}; rename {module} gate; {shared}"
              f"read_verilog -formal -sv {harness}; hierarchy -check -top harness; "
              "proc; flatten; memory; setundef -init -zero; opt_clean; "
              "select -assert-min 1 t:$assert t:$check; write_rtlil model.il")
    code = run(["yosys", "-q", "-l", "yosys.log", "-p", script], work, os.path.join(work, "yosys.out"), timeout)
    if code != 0:
        fail(f"{name}: yosys could not build the miter (yosys.log)")


def prove(name, work, timeout):
    with open(os.path.join(work, "prove.sby"), "w") as sby:
        sby.write("[options]\nmode prove\nmulticlock on\n")
        sby.write(f"timeout {timeout}\n\n")
        sby.write("[engines]\nabc pdr\n\n")
        sby.write("[script]\nread_rtlil model.il\nprep -top harness\n\n")
        sby.write("[files]\nmodel.il\n")
    code = run(["sby", "-f", "prove.sby"], work, os.path.join(work, "sby.log"), timeout + 120)
    text = open(os.path.join(work, "sby.log")).read()
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if code is None or not status:
        return "UNDECIDED"
    return {"PASS": "EQUIVALENT", "FAIL": "NOT EQUIVALENT"}.get(status[-1], "UNDECIDED")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help=f"cases to check, of {', '.join(CASES)} (default: those without a time limit of their own)")
    parser.add_argument("--patch", help="check this patch in place of the case's own (one case only)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant_equiv"))
    parser.add_argument("--timeout", type=int, help="seconds per proof (default: the case's own, or 900)")
    args = parser.parse_args()

    names = args.cases or [n for n, c in CASES.items() if "timeout" not in c]
    unknown = [n for n in names if n not in CASES]
    if unknown:
        fail(f"unknown case {', '.join(unknown)}", 2)
    if args.patch and len(names) != 1:
        fail("--patch needs exactly one case", 2)
    for tool in ("yosys", "sby", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed", 2)

    results = {}
    for name in names:
        case = CASES[name]
        patch = os.path.abspath(args.patch or os.path.join(ROOT, case["patch"]))
        if not os.path.isfile(patch):
            fail(f"{name}: no patch {patch}", 2)
        work = os.path.join(args.work, name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        changed = make_sources(case, patch, work)
        timeout = args.timeout or case.get("timeout", 900)
        build_model(name, case, work, timeout)
        result = prove(name, work, timeout)
        expected = "EQUIVALENT" if args.patch else case.get("expect", "EQUIVALENT")
        results[name] = result == expected
        note = "" if expected == "EQUIVALENT" else f", {expected.lower()} expected"
        print(f"{result:15s} {name}: {os.path.relpath(patch, ROOT)} on {', '.join(changed)} ({work}{note})")

    passed = sum(1 for r in results.values() if r)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
