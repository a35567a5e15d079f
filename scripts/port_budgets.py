#!/usr/bin/env python3
"""Partition port budgets against the slack that flat timing gave them."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

PARTITIONS = ("vrf_slice", "vrf_mask")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -rise| -fall)? -(min|max)"
                   r"(?: -add_delay)?(?: -reference_pin \[get_pins \{(.+?)\}\])? \[get_ports \{(.+?)\}\]$")
CLOCK = re.compile(r"create_clock -name (\S+) -period (\S+) ")
TABLE_START = ".. port budget table"
PLAN = Path("doc/plan.rst")
PLAN_ROW = re.compile(r"^``(\w+)(?:\[[^\]]*\])?``\s+(?:in|out)\s+(\S+)\s")


def fail(message):
    print(f"port_budgets: FAIL {message}")
    sys.exit(1)


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def natural(port):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]


def port_list(ports, widths):
    """Whole buses as NAME[*], the rest bit by bit."""
    names = []
    for name in sorted({bus(port) for port in ports}, key=natural):
        bits = [port for port in ports if bus(port) == name]
        if bits == [name]:
            names.append(name)
        elif len(bits) == widths[name]:
            names.append(f"{name}[*]")
        else:
            names += sorted(bits, key=natural)
    return " ".join(names)


def groups(partition):
    """Port name patterns of the partition's budgets, in their order."""
    path = Path(f"flow/constraints/{partition}.ports.sdc")
    patterns = []
    for match in re.finditer(r"get_ports (\{[^}]*\}|[^\]\s]+)", path.read_text()):
        for pattern in match.group(1).strip("{}").split():
            if pattern not in patterns:
                patterns.append(pattern)
    if not patterns:
        fail(f"{path} names no ports")
    return patterns


def group_of(name, patterns):
    for pattern in patterns:
        if fnmatch.fnmatchcase(name, pattern):
            return pattern
    return name


def plan_times():
    """Valid cycle of each partition port, from the port tables of the plan."""
    if not PLAN.is_file():
        fail(f"{PLAN} is missing")
    lines = PLAN.read_text().splitlines()
    if "Partition ports" not in lines:
        fail(f"{PLAN} has no section 'Partition ports'")
    times = {partition: {} for partition in PARTITIONS}
    partition = None
    for line in lines[lines.index("Partition ports"):]:
        if line in (f"``{name}``:" for name in PARTITIONS):
            partition = line.strip("`:")
        elif partition and line and not line[0].isspace() and not line.startswith(("``", "=", "Port")):
            if line.endswith("---") or line.endswith("~~~"):
                break
        elif partition:
            match = PLAN_ROW.match(line)
            if match:
                times[partition][match.group(1)] = match.group(2).replace("*", "")
    for partition in PARTITIONS:
        if not times[partition]:
            fail(f"{PLAN} gives no port times for {partition}")
    return times


def cycle(entry, times):
    found = sorted({times[name] for name in entry["buses"] if name in times})
    if len(found) > 1:
        fail(f"ports {', '.join(sorted(entry['buses']))} of one group have the times {', '.join(found)}")
    return found[0] if found else ""


def delays(path):
    """Clock periods and port delays of a mode file as write_sdc gives it."""
    if not path.is_file():
        fail(f"{path} is missing; make handoff writes it")
    clocks = {}
    found = []
    for line in path.read_text().splitlines():
        if line.startswith("create_clock"):
            match = CLOCK.match(line)
            if not match:
                fail(f"{path}: cannot read '{line}'")
            clocks[match.group(1)] = float(match.group(2))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                fail(f"{path}: cannot read '{line}'")
            direction, value, clock, edge, side, reference, port = match.groups()
            if edge:
                fail(f"{path}: rise and fall delays differ on {port}")
            found.append({"direction": direction, "value": float(value), "clock": clock, "side": side,
                          "reference": reference, "port": port})
    if not found:
        fail(f"{path} has no port delays")
    return clocks, found


def slacks(flat):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = flat / mode / corner / "ports.csv"
            if not path.is_file():
                fail(f"{path} is missing; make huaihe_vrf-flat-timing writes it")
            with open(path) as stream:
                table = list(csv.DictReader(stream))
            if not table:
                fail(f"{path} is empty")
            rows += table
    return rows


def worst(rows, field):
    values = [float(row[field]) for row in rows if row[field] != ""]
    return min(values) if values else None


def group_slack(rows, buses):
    """Worst setup and hold slack at each corner through the given buses."""
    chosen = [row for row in rows if row["port"] in buses]
    return {corner: (worst([row for row in chosen if row["corner"] == corner], "setup_ps"),
                     worst([row for row in chosen if row["corner"] == corner], "hold_ps")) for corner in CORNERS}


def in_order(groups_found, patterns):
    return sorted(groups_found, key=lambda group: patterns.index(group) if group in patterns else len(patterns))


def summary(partition, handoff, flat_rows):
    """One entry a port group: delays in each mode and worst slack at each corner."""
    patterns = groups(partition)
    entries = {}
    clocks = {}
    for mode in MODES:
        clocks[mode], found = delays(handoff / partition / f"{partition}.{mode}.sdc")
        for delay in found:
            group = group_of(bus(delay["port"]), patterns)
            entry = entries.setdefault(group, {"direction": delay["direction"], "clocks": set(), "buses": set(),
                                               "delays": {name: {} for name in MODES}})
            entry["clocks"].add(delay["clock"])
            entry["buses"].add(bus(delay["port"]))
            entry["delays"][mode].setdefault(delay["side"], set()).add(delay["value"])
    rows = [row for row in flat_rows if row["partition"] == partition]
    for group, entry in entries.items():
        if not any(row["port"] in entry["buses"] for row in rows):
            fail(f"flat timing gave no slack for {partition} ports {group}")
        entry["slack"] = group_slack(rows, entry["buses"])
    return clocks, {group: entries[group] for group in in_order(entries, patterns)}


def label(group, entry):
    name = group.rstrip("*")
    if len(entry["buses"]) == 1 and name in entry["buses"]:
        return f"``{name}``"
    return f"``{group}``"


def budget(entry, mode):
    highest = sorted(entry["delays"][mode].get("max", ()))
    lowest = sorted(entry["delays"][mode].get("min", ()))
    text = " / ".join(f"{value:g}" for value in highest)
    if lowest != [0.0]:
        text += " (min " + " / ".join(f"{value:g}" for value in lowest) + ")"
    return text


def slack(value):
    return "none" if value is None else f"{value:+.1f}"


def table(partition, handoff, flat_rows, times):
    clocks, entries = summary(partition, handoff, flat_rows)
    header = ["Port group", "Dir", "Cycle", "Clock (func period)", "Func (ps)", "Shift (ps)",
              "Setup SS", "Hold SS", "Setup FF", "Hold FF"]
    body = []
    for group, entry in entries.items():
        clock_text = ", ".join(f"{clock} ({clocks['func'][clock]:g})" for clock in sorted(entry["clocks"]))
        body.append([label(group, entry), "in" if entry["direction"] == "input" else "out",
                     cycle(entry, times[partition]), clock_text,
                     budget(entry, "func"), budget(entry, "shift"),
                     *(slack(value) for corner in CORNERS for value in entry["slack"][corner])])
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def budget_sdc(partition, mode, handoff, flat_rows, target, source):
    """The partition's port delays of one mode, by port group, with the slack that the top left them."""
    clocks, found = delays(handoff / partition / f"{partition}.{mode}.sdc")
    patterns = groups(partition)
    rows = [row for row in flat_rows if row["partition"] == partition and row["mode"] == mode]
    lines = [f"# {partition} port budgets in {mode} mode, as the top holds them",
             f"# Written by scripts/port_budgets.py from {source}.",
             "# Delays count from the mean clock arrival at the partition's registers, the",
             "# register named by -reference_pin. Slacks are the worst over every instance.", ""]
    for clock, period in clocks.items():
        lines.append(f"create_clock -name {clock} -period {period:g} [get_ports {{{clock}}}]")
    widths = {}
    for delay in found:
        if delay["side"] == "max":
            widths[bus(delay["port"])] = widths.get(bus(delay["port"]), 0) + 1
    by_group = {}
    for delay in found:
        by_group.setdefault(group_of(bus(delay["port"]), patterns), []).append(delay)
    for group in in_order(by_group, patterns):
        group_delays = by_group[group]
        found_slack = group_slack(rows, {bus(delay["port"]) for delay in group_delays})
        figures = ", ".join(f"{kind} {corner} {slack(value)} ps" for corner in CORNERS
                            for kind, value in zip(("setup", "hold"), found_slack[corner]))
        lines += ["", f"# {group}: flat timing {figures}"]
        sets = {}
        for delay in group_delays:
            key = (delay["direction"], delay["clock"], delay["side"], delay["value"], delay["reference"])
            sets.setdefault(key, []).append(delay["port"])
        for (direction, clock, side, value, reference), ports in sorted(sets.items(), key=lambda item: item[0][:3]):
            anchor = f" -reference_pin [get_pins {{{reference}}}]" if reference else ""
            lines.append(f"set_{direction}_delay {value:g} -clock [get_clocks {{{clock}}}] -{side} -add_delay{anchor} "
                         f"[get_ports {{{port_list(ports, widths)}}}]")
    target.write_text("\n".join(lines) + "\n")


def update_document(document, text):
    """Puts the generated tables in place of the ones after the marker comment."""
    lines = document.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(TABLE_START)]
    if len(starts) != 1:
        fail(f"{document} needs exactly one line starting '{TABLE_START}'")
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith(".. end of port budget table")),
               None)
    if end is None:
        fail(f"{document} has no '.. end of port budget table' after '{TABLE_START}'")
    document.write_text("\n".join(lines[:start + 1] + [""] + text + [""] + lines[end:]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, default=Path("build/flat_timing"))
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--run", required=True, help="the run whose databases flat timing read, e.g. top route-5")
    parser.add_argument("--document", type=Path, help="rst file whose port budget table is rewritten")
    arguments = parser.parse_args()

    flat_rows = slacks(arguments.flat)
    times = plan_times()
    source = f"the flat timing of {arguments.run} ({arguments.flat}/*/*/ports.csv)"
    if arguments.document:
        text = [f"Generated by ``scripts/port_budgets.py`` from the flat timing of {arguments.run}",
                "(``make huaihe_vrf-flat-timing``), with the cycles of the port tables in the plan."]
        for partition in PARTITIONS:
            text += ["", f"``{partition}``:", ""] + table(partition, arguments.handoff, flat_rows, times)
        update_document(arguments.document, text)
        print(f"port_budgets: tables written to {arguments.document}")
    else:
        for partition in PARTITIONS:
            for mode in MODES:
                target = arguments.handoff / partition / f"{partition}.budget.{mode}.sdc"
                budget_sdc(partition, mode, arguments.handoff, flat_rows, target, source)
                print(f"port_budgets: {target}")


if __name__ == "__main__":
    main()
