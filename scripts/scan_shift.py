#!/usr/bin/env python3
"""Scan shift simulation of a level's layout netlist through every chain."""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MAX_LENGTH = 600
CLOCKS = ("clk", "ring_clk")
THREADS = 4
PARTITIONS = ("vrf_slice", "vrf_mask")

# Written netlist and scan facts of one database, as tab-separated lines:
# port, flop (with the port its clock comes from), chain (traced from each
# scan input through buffers and partitions) and pin (a partition's clock).
FACTS_TCL = r"""
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(SCAN_NETLIST)

proc plain {name} {
    string map {\\ {}} $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return open
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [plain [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return "[plain [$inst getName]]/[[$driver getMTerm] getName]"
        }
    }
    return unresolved
}

# Scan loads of a net, through buffers and inverters: {kind object inverted}
proc scan_loads {start} {
    set found {}
    set queue [list $start 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $iterm $inverted]
                }
            } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                lappend queue [output_net $inst] $inverted
            } elseif {[string match INV* [$master getName]]} {
                lappend queue [output_net $inst] [expr {!$inverted}]
            }
        }
    }
    return $found
}

set out [open $::env(SCAN_FACTS) w]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $out "port\t[plain [$bterm getName]]\t[$bterm getIoType]"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^S?DFF?} [$master getName]]} {
        puts $out "flop\t[plain [$inst getName]]\t[$master getName]\t[clock_root [$inst findITerm CLK]]"
    }
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
                puts $out "pin\t[plain [$inst getName]]/[[$iterm getMTerm] getName]\t[clock_root $iterm]"
            }
        }
    }
}

foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in(\[\d+\])?$} [plain [$bterm getName]]]} continue
    set items {}
    set inverted 0
    set end ""
    set net [$bterm getNet]
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "([llength $loads] scan loads after [llength $items] steps)"
            break
        }
        lassign [lindex $loads 0] kind object flip
        set inverted [expr {$inverted ^ $flip}]
        switch $kind {
            port {
                set end [plain [$object getName]]
            }
            flop {
                lappend items [plain [$object getName]]
                set net [[$object findITerm QN] getNet]
            }
            block {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                lappend items "[plain [$inst getName]]/$pin"
                set exit [$inst findITerm [string map {scan_in scan_out} $pin]]
                set net [expr {$exit eq "NULL" ? "NULL" : [$exit getNet]}]
            }
        }
        if {$net eq "NULL"} {
            set end "(open after [llength $items] steps)"
        }
        if {[llength $items] > 100000} {
            set end "(loop)"
        }
    }
    puts $out "chain\t[plain [$bterm getName]]\t$end\t$inverted\t[join $items \t]"
}
close $out
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    """Run a tool with its output in log; any failure or time-out stops the check."""
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return time.monotonic() - started


def default_db(level):
    results = ROOT / "build" / level / "results" / "asap7" / level / "base"
    for stage in ("6_final.odb", "3_place.odb"):
        if (results / stage).exists():
            return results / stage
    raise CheckError(f"{level}: neither 6_final.odb nor 3_place.odb in {results}")


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def port_index(name):
    match = re.fullmatch(r"\w+\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


def read_facts(db, work, name):
    """Netlist and scan facts of one database."""
    if not db.exists():
        raise CheckError(f"no database {db}")
    netlist = work / f"{name}.v"
    facts = work / f"{name}.facts"
    script = work / "facts.tcl"
    script.write_text(FACTS_TCL)
    env = dict(os.environ, SCAN_DB=str(db), SCAN_NETLIST=str(netlist), SCAN_FACTS=str(facts))
    seconds = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), str(script)],
                  work / f"{name}.openroad.log", 600, env)
    result = {"netlist": netlist, "ports": {}, "flops": {}, "chains": {}, "pins": {}, "seconds": seconds}
    for line in facts.read_text().splitlines():
        kind, *fields = line.split("\t")
        if kind == "port":
            result["ports"][fields[0]] = fields[1]
        elif kind == "flop":
            result["flops"][fields[0]] = (fields[1], fields[2])
        elif kind == "pin":
            result["pins"][fields[0]] = fields[1]
        elif kind == "chain":
            port, end, inverted, *items = fields
            result["chains"][port] = {"end": end, "inverted": inverted == "1", "items": [i for i in items if i]}
    if not result["ports"]:
        raise CheckError(f"{db}: no ports read")
    return result


def read_chains(path):
    if not path.exists():
        raise CheckError(f"no chain list {path}")
    try:
        return {chain["scan_in"]: chain for chain in json.loads(path.read_text())["chains"]}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: not a chain list ({error})")


def read_partitions(level, facts, work):
    """Netlists and chain lists of the partitions that a level's chains pass through."""
    partitions = {"instances": {}, "chains": {}, "facts": []}
    blocks = {item.split("/")[0] for trace in facts["chains"].values() for item in trace["items"] if "/" in item}
    if not blocks:
        return partitions
    text = facts["netlist"].read_text()
    for inst in sorted(blocks):
        # The top's own cells keep their module's name before a slash
        # (u_entry/word...), so only an instance of a partition counts.
        match = re.search(r"^\s*(\w+)\s+\\?" + re.escape(inst) + r"\s", text, re.M)
        if match and match.group(1) in PARTITIONS:
            partitions["instances"][inst] = match.group(1)
    if not partitions["instances"]:
        raise CheckError(f"{level}: its chains name {len(blocks)} blocks, none an instance of a partition")
    for master in sorted(set(partitions["instances"].values())):
        partitions["facts"].append(read_facts(default_db(master), work, master))
        partitions["chains"][master] = read_chains(ROOT / "build" / master / "scan" / "chains.json")
    return partitions


def expected_chains(level, facts, chain_file, partitions):
    """Chains that the flush expects, with the partitions' chains expanded at the top."""
    listed = read_chains(chain_file)
    expected = {}
    for port, trace in facts["chains"].items():
        if port in listed:
            chain = dict(listed[port])
            chain["segments"] = []
            expected[port] = chain
            continue
        blocks = [item for item in trace["items"] if "/" in item]
        if len(blocks) != 1 or len(trace["items"]) != 1:
            expected[port] = {"scan_in": port, "scan_out": "scan_out" + port[len("scan_in"):],
                              "clock": "?", "flops": [], "segments": [], "missing": True}
            continue
        inst, pin = blocks[0].rsplit("/", 1)
        master = partitions["instances"][inst]
        inner = partitions["chains"][master].get(pin)
        if inner is None:
            raise CheckError(f"{level}: {inst} ({master}) has no chain on {pin}")
        expected[port] = {"scan_in": port, "scan_out": "scan_out" + port[len("scan_in"):],
                          "clock": inner["clock"], "flops": [f"{inst}.{flop}" for flop in inner["flops"]],
                          "segments": [(blocks[0], inst, inner["clock"])]}
    for port in listed:
        if port not in expected:
            expected[port] = dict(listed[port], segments=[], absent=True)
    return expected


def structure_problems(chain, trace, facts):
    """Order, clocks and synchronizers of one chain, from the chain list and the netlist."""
    problems = []
    if chain.get("missing"):
        return ["no chain listed for this port"]
    if chain.get("absent"):
        return ["listed, but the netlist has no such port"]
    if chain["scan_out"] != "scan_out" + chain["scan_in"][len("scan_in"):]:
        problems.append(f"listed as ending on {chain['scan_out']}")
    if trace["end"] != chain["scan_out"]:
        problems.append(f"netlist trace ends on {trace['end']}")
    if trace["inverted"]:
        problems.append("an odd number of inverters between flops")

    if chain["segments"]:
        traced = trace["items"]
        wanted = [segment[0] for segment in chain["segments"]]
        for _, inst, clock in chain["segments"]:
            root = facts["pins"].get(f"{inst}/{clock}")
            if root != clock:
                problems.append(f"{inst}/{clock} is clocked from {root}")
    else:
        traced = trace["items"]
        wanted = chain["flops"]
        wrong = [flop for flop in wanted if facts["flops"].get(flop, ("", ""))[1] != chain["clock"]]
        if wrong:
            flop = wrong[0]
            root = facts["flops"][flop][1] if flop in facts["flops"] else "nothing (not in the netlist)"
            problems.append(f"{len(wrong)} flops not on {chain['clock']}, first {flop} on {root}")
    if traced != wanted:
        position = next((i for i, (a, b) in enumerate(zip(traced, wanted)) if a != b), min(len(traced), len(wanted)))
        problems.append(f"netlist order differs from the list at flop {position} "
                        f"({len(traced)} in the netlist, {len(wanted)} listed)")

    flops = chain["flops"]
    if len(flops) > MAX_LENGTH:
        problems.append(f"{len(flops)} flops, above {MAX_LENGTH}")
    # The first stage of vrf_sync is its register meta. It must be followed
    # by its own second stage, so it never ends a chain.
    for position, flop in enumerate(flops):
        match = re.match(r"(.*)\.meta(\$|\[|$)", flop)
        if not match:
            continue
        following = flops[position + 1] if position + 1 < len(flops) else None
        if following is None:
            problems.append(f"ends on the synchronizer stage {flop}")
        elif not following.startswith(match.group(1) + "."):
            problems.append(f"synchronizer stage {flop} is followed by {following}")
    return problems


def build_models(level, work):
    """Cell models from the kit's Liberty, less the cells that have a project model."""
    make = ["make", "--no-print-directory", "-f", f"{os.environ.get('FLOW_HOME', '')}/Makefile",
            f"DESIGN_CONFIG=flow/{level}/config.mk", f"WORK_HOME=build/{level}", "print-SLOW_LIB_FILES"]
    try:
        printed = subprocess.run(make, cwd=ROOT, capture_output=True, text=True, timeout=120).stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"no Liberty list from the flow: {error}")
    libs = next((line.split(":", 1)[1].split() for line in printed.splitlines()
                 if line.startswith("SLOW_LIB_FILES:")), [])
    modelled = {path.stem for path in (ROOT / "models").iterdir()}
    platform = os.environ.get("FLOW_HOME", "") + "/platforms/"
    kit = [lib for lib in libs if lib.startswith(platform)
           and re.sub(r"\.lib(\.gz)?$", "", Path(lib).name) not in modelled]
    if not kit:
        raise CheckError(f"{level}: the flow gives no kit Liberty (is FLOW_HOME set?)")
    cells = work / "cells.v"
    # read_liberty skips the clock gate, which has no function. Its model
    # comes from models/ with that of the macro.
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in kit)
    script += f"write_verilog -noattr {cells}"
    seconds = run(["yosys", "-q", "-p", script], work / "yosys.log", 600, dict(os.environ, TMPDIR="/tmp"))
    return cells, seconds


def write_wrapper(level, ports, path):
    widths = {}
    for name, direction in ports.items():
        base = name.split("[")[0]
        widths[base] = (max(widths.get(base, (0, ""))[0], port_index(name) + 1), direction)
    for needed in CLOCKS + ("scan_en", "scan_in", "scan_out"):
        if needed not in widths:
            raise CheckError(f"{level}: no port {needed}")
    chains = widths["scan_in"][0]

    connections = []
    for base, (width, direction) in sorted(widths.items()):
        if base in CLOCKS + ("scan_en", "scan_in", "scan_out"):
            value = base
        elif direction == "OUTPUT":
            value = ""
        elif base.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"        .{base} ({value})")
    path.write_text(
        "module scan_shift_dut (\n"
        "    input  logic clk,\n"
        "    input  logic ring_clk,\n"
        "    input  logic scan_en,\n"
        f"    input  logic [{chains - 1}:0] scan_in,\n"
        f"    output logic [{chains - 1}:0] scan_out\n"
        ");\n\n"
        f"    {level} u_level (\n" + ",\n".join(connections) + "\n    );\n\nendmodule\n")
    return chains


def simulate(level, work, sources, chains, ring_chains, cycles):
    ring_mask = sum(1 << index for index in ring_chains)
    build = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             f"-GCHAINS={chains}", f"-GCYCLES={cycles}", f"-GRING_CHAINS=64'h{ring_mask:x}",
             "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), "-o", "scan_shift",
             str(ROOT / "tb/scan/scan_shift_tb.sv")] + [str(source) for source in sources]
    build_seconds = run(build, work / "verilator.log", 1800)
    log = work / "sim.log"
    run_seconds = run([str(work / "obj" / "scan_shift")], log, 600)
    samples = {clock: [] for clock in CLOCKS}
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in samples:
            samples[fields[0]].append((fields[2][::-1], fields[3][::-1]))
    if not samples["clk"] or len(samples["clk"]) != len(samples["ring_clk"]):
        raise CheckError(f"simulation gave no complete log, see {log}")
    return samples, build_seconds, run_seconds


def shift_delay(samples, index, length):
    """None if scan_out gives scan_in's sequence as the chain list expects, else what it gives."""
    inputs = [int(sample[0][index]) for sample in samples]
    outputs = [int(sample[1][index]) for sample in samples]

    def matches(delay, invert):
        return all(outputs[n] == inputs[n - delay] ^ invert for n in range(delay, len(samples)))

    def described(delay, invert):
        return f"{delay} cycles later, {'inverted' if invert else 'not inverted'}"

    if matches(length, length % 2):
        return None
    for delay in range(1, len(samples) - 64):
        for invert in (0, 1):
            if matches(delay, invert):
                return f"scan_out is scan_in {described(delay, invert)} (expected {described(length, length % 2)})"
    return "scan_out is scan_in at no delay"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("vrf_slice", "vrf_mask", "huaihe_vrf"))
    parser.add_argument("--db", type=Path, help="database (default: 6_final.odb, else 3_place.odb)")
    parser.add_argument("--chains", type=Path, help="chain list (default: build/LEVEL/scan/chains.json)")
    parser.add_argument("--out", type=Path, help="work folder (default: build/LEVEL/scan/shift)")
    args = parser.parse_args()

    started = time.monotonic()
    level = args.level
    work = args.out.absolute() if args.out else ROOT / "build" / level / "scan" / "shift"
    work.mkdir(parents=True, exist_ok=True)
    chain_file = args.chains.absolute() if args.chains else ROOT / "build" / level / "scan" / "chains.json"

    db = args.db.absolute() if args.db else default_db(level)
    print(f"scan shift {level}: {shown(db)}")
    facts = read_facts(db, work, level)
    partitions = read_partitions(level, facts, work)
    netlists = [facts["netlist"]] + [inner["netlist"] for inner in partitions["facts"]]
    seconds = {"netlist": sum(inner["seconds"] for inner in [facts] + partitions["facts"])}

    expected = expected_chains(level, facts, chain_file, partitions)
    cells, seconds["models"] = build_models(level, work)
    wrapper = work / "scan_shift_dut.v"
    count = write_wrapper(level, facts["ports"], wrapper)

    order = sorted(expected, key=port_index)
    lengths = {port: len(expected[port]["flops"]) for port in order}
    ring = [port_index(port) for port in order if expected[port]["clock"] == "ring_clk"]
    unknown = [port for port in order if expected[port]["clock"] not in CLOCKS and not expected[port].get("missing")]
    if unknown:
        raise CheckError(f"{unknown[0]} is on clock {expected[unknown[0]]['clock']}, not one of {', '.join(CLOCKS)}")
    cycles = 2 * max(lengths.values()) + 100
    sources = [wrapper, *netlists, cells, ROOT / "models/ICGx1_ASAP7_75t_L.v", ROOT / "models/fakeregfile_32x46.sv"]
    samples, seconds["build"], seconds["run"] = simulate(level, work, sources, count, ring, cycles)

    failed = 0
    passed = 0
    for port in order:
        chain = expected[port]
        trace = facts["chains"].get(port, {"end": "(no port)", "inverted": False, "items": []})
        problems = structure_problems(chain, trace, facts)
        index = port_index(port)
        if index < count and not chain.get("missing"):
            found = shift_delay(samples[chain["clock"]], index, lengths[port])
            if found:
                problems.append(found)
        verdict = "pass" if not problems else "FAIL"
        failed += bool(problems)
        passed += not problems
        print(f"{verdict} chain {index:2d} {port} -> {chain['scan_out']} on {chain['clock']}: "
              f"{lengths[port]} flops" + (": " + "; ".join(problems) if problems else ""))

    # every flop of the level on exactly one chain
    listed = [flop for chain in expected.values() if not chain["segments"] for flop in chain["flops"]]
    own = set(facts["flops"])
    twice = len(listed) - len(set(listed))
    outside = sorted(own - set(listed))
    if outside or twice:
        failed += 1
        print(f"FAIL flops: {len(outside)} of {len(own)} on no chain (first {outside[0] if outside else '-'}), "
              f"{twice} listed twice")

    total = time.monotonic() - started
    print(f"scan shift {level}: {'FAIL' if failed else 'pass'}, {passed} of {len(order)} chains pass; "
          f"{len(set(listed) & own)} of {len(own)} flops of the level on chains; "
          f"lengths {min(lengths.values())} to {max(lengths.values())}; {cycles} cycles on each clock; "
          f"{total:.0f} s (netlist {seconds['netlist']:.0f}, models {seconds['models']:.0f}, "
          f"build {seconds['build']:.0f}, run {seconds['run']:.0f})")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)
