#!/usr/bin/env python3
"""Interim abstract (LEF) and timing view (Liberty) of a partition, from its RTL ports and planned size."""

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan  # noqa: E402

# Pin sides in the partition's own (R0) frame, as the partitions' floorplans
# set them: side, share of the edge from its south or west end, ports. A
# slice faces the spine with its whole east edge and the horizontal
# channel with its south edge. The mask
# partition faces the channel mouth with the middle third of its east edge
# and the west strip with its west edge.
SIDES = {
    "vrf_slice": [
        ("east", (0.0, 1.0), r"perm_.*|ld_data|perr"),
        ("south", (0.0, 1.0), r".*"),
    ],
    "vrf_mask": [
        ("east", (1 / 3, 2 / 3), r"cmp_in|be"),
        ("west", (0.0, 1.0), r".*"),
    ],
}
TOP_LAYER = {"vrf_slice": "M6", "vrf_mask": "M5"}
PIN_LAYER = {"east": "M4", "west": "M4", "south": "M5", "north": "M5"}
TRACK = {"M4": 0.048, "M5": 0.048}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024}
PIN_DEPTH = 0.192

# Timing at the partition's pins follows its port budgets: what the budget
# leaves of the cycle becomes the setup time of an input or the clock to
# output delay of an output, so the top is held to its own share.
CLOCKS = {"clk": 1111.0, "ring_clk": 5000.0}
OUTPUT_SLEW_PS = 20.0
PIN_CAP_FF = 1.0
CLOCK_CAP_FF = 5.0
LIBERTY = "/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
DELAY_RE = re.compile(r"set_(?:input|output)_delay\s+([-\d.]+)\s+-clock\s+\[get_clocks \{(\w+)\}\]\s+-max.*\[get_ports \{([^}]+)\}\]")

PORT_RE = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[,)]?\s*(?://.*)?$")


def read_ports(rtl, module):
    text = pathlib.Path(rtl).read_text()
    header = re.search(r"module\s+%s\b.*?\)\s*;" % module, text, re.S)
    if not header:
        sys.exit(f"interim_views.py: module {module} not found in {rtl}")
    ports = []
    for line in header.group(0).splitlines():
        match = PORT_RE.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            ports.append((name, direction, width))
    if not ports:
        sys.exit(f"interim_views.py: no ports read for {module}")
    return ports


def read_budgets(module, ports, sdc, work):
    """Port delays as the timer reads the partition's budget file."""
    declarations = ",\n".join(
        f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name}" for name, direction, width in ports
    )
    (work / f"{module}_ports.v").write_text(f"module {module} (\n{declarations}\n);\nendmodule\n")
    clocks = "\n".join(
        f"create_clock -name {clock} -period {period} [get_ports {clock}]" for clock, period in CLOCKS.items()
    )
    (work / f"{module}_budgets.tcl").write_text(
        f"read_liberty $::env(FLOW_HOME){LIBERTY}\n"
        f"read_verilog {work / f'{module}_ports.v'}\n"
        f"link_design {module}\n{clocks}\n"
        f"source {pathlib.Path(sdc).resolve()}\n"
        f"write_sdc -no_timestamp {work / f'{module}_budgets.sdc'}\n"
    )
    written = work / f"{module}_budgets.sdc"
    written.unlink(missing_ok=True)
    run = subprocess.run(
        ["sta", "-no_init", "-exit", str(work / f"{module}_budgets.tcl")], capture_output=True, text=True
    )
    # A name that matches nothing is only a warning to the timer, and here
    # it would leave ports without a budget.
    if run.returncode != 0 or re.search(r"^(Error|Warning)", run.stdout, re.M) or not written.exists():
        sys.exit(f"interim_views.py: sta could not read {sdc}:\n{run.stdout}{run.stderr}")
    budgets = {}
    for match in DELAY_RE.finditer(written.read_text()):
        delay, clock, pin = match.groups()
        budgets[pin] = (clock, CLOCKS[clock] - float(delay))
    return budgets


def outline(path):
    match = re.search(r"DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pathlib.Path(path).read_text())
    if not match:
        sys.exit(f"interim_views.py: no DIE_AREA in {path}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


def bits(name, width):
    if width == 0:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def side_of(module, name):
    for side, share, pattern in SIDES[module]:
        if re.fullmatch(pattern, name):
            return side, share
    return SIDES[module][-1][:2]


def write_lef(module, size, ports, path):
    width, height = size
    by_side = {}
    for name, direction, bus in ports:
        by_side.setdefault(side_of(module, name), []).extend((bit, direction) for bit in bits(name, bus))

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {module}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {module} 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for (side, share), pins in by_side.items():
        layer = PIN_LAYER[side]
        track = TRACK[layer]
        half = PIN_WIDTH[layer] / 2
        edge = height if side in ("east", "west") else width
        length = (share[1] - share[0]) * edge
        pitch = track * max(1, int(0.8 * length / len(pins) / track))
        if pitch * len(pins) > length:
            sys.exit(f"interim_views.py: {len(pins)} pins do not fit the {side} edge of {module}")
        start = round((share[0] * edge + (length - pitch * (len(pins) - 1)) / 2) / track) * track
        for index, (pin, direction) in enumerate(pins):
            centre = start + index * pitch
            if side == "east":
                rect = (width - PIN_DEPTH, centre - half, width, centre + half)
            elif side == "west":
                rect = (0.0, centre - half, PIN_DEPTH, centre + half)
            elif side == "south":
                rect = (centre - half, 0.0, centre + half, PIN_DEPTH)
            else:
                rect = (centre - half, height - PIN_DEPTH, centre + half, height)
            lines += [
                f"  PIN {pin}",
                f"    DIRECTION {direction.upper()} ;",
                "    USE CLOCK ;" if pin in CLOCKS else "    USE SIGNAL ;",
                "    PORT",
                f"      LAYER {layer} ;",
                "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
                "    END",
                f"  END {pin}",
            ]

    # Supply straps on the partition's top layer, as its own grid brings them up.
    top = TOP_LAYER[module]
    strap_pitch = 5.4
    strap_width = 0.288 if top == "M6" else 0.12
    for net, use, offset in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 1.0 + strap_pitch / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {top} ;"]
        position = offset
        span = height if top == "M6" else width
        while position + strap_width < span - 0.5:
            if top == "M6":
                rect = (0.5, position, width - 0.5, position + strap_width)
            else:
                rect = (position, 0.5, position + strap_width, height - 0.5)
            lines.append("        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect))
            position += strap_pitch
        lines += ["    END", f"  END {net}"]

    lines.append("  OBS")
    for level in range(1, int(top[1:]) + 1):
        lines += [f"    LAYER M{level} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {module}", "", "END LIBRARY", ""]
    floorplan.write(path, "\n".join(lines))


def scalar(value):
    return f'(scalar) {{ values ("{value:.1f}"); }}'


def timing_groups(direction, budget, indent):
    if budget is None:
        return []
    clock, inside = budget
    if direction == "input":
        checks = [("setup_rising", inside), ("hold_rising", 0.0)]
        tables = [[f"rise_constraint {scalar(value)}", f"fall_constraint {scalar(value)}"] for _, value in checks]
        types = [check for check, _ in checks]
    else:
        types = ["rising_edge"]
        tables = [[
            f"cell_rise {scalar(inside)}",
            f"cell_fall {scalar(inside)}",
            f"rise_transition {scalar(OUTPUT_SLEW_PS)}",
            f"fall_transition {scalar(OUTPUT_SLEW_PS)}",
        ]]
    lines = []
    for timing_type, table in zip(types, tables):
        lines += [f"{indent}timing () {{", f'{indent}  related_pin : "{clock}";', f"{indent}  timing_type : {timing_type};"]
        lines += [f"{indent}  {entry}" for entry in table]
        lines.append(f"{indent}}}")
    return lines


def write_lib(module, size, ports, budgets, path, library):
    width, height = size
    lines = [
        f"library ({library}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        "  nom_process : 1;",
        "  nom_temperature : 100;",
        "  nom_voltage : 0.63;",
    ]
    for bus in sorted({w for _, _, w in ports if w}):
        lines += [
            f"  type (bus{bus}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {bus};",
            f"    bit_from : {bus - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [f"  cell ({module}) {{", f"    area : {width * height:.3f};", "    dont_touch : true;", "    dont_use : true;"]
    for name, direction, bus in ports:
        group = f"bus ({name})" if bus else f"pin ({name})"
        lines.append(f"    {group} {{")
        if bus:
            lines.append(f"      bus_type : bus{bus};")
        lines.append(f"      direction : {direction};")
        if name in CLOCKS:
            lines += ["      clock : true;", f"      capacitance : {CLOCK_CAP_FF:.1f};", "    }"]
            continue
        if direction == "input":
            lines.append(f"      capacitance : {PIN_CAP_FF:.1f};")
        found = {budgets.get(bit) for bit in bits(name, bus)}
        if len(found) == 1:
            lines += timing_groups(direction, found.pop(), "      ")
        else:
            # bits of one bus on different budgets, one group each
            for bit in bits(name, bus):
                lines.append(f"      pin ({bit}) {{")
                lines += timing_groups(direction, budgets.get(bit), "        ")
                lines.append("      }")
        lines.append("    }")
    lines += ["  }", "}", ""]
    floorplan.write(path, "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module", choices=sorted(SIDES))
    parser.add_argument("--rtl", required=True, help="file with the partition's module header")
    parser.add_argument("--budgets", required=True, help="the partition's port budget SDC")
    parser.add_argument("--outline", help="the partition's floorplan.mk; estimated from cell counts if left out")
    parser.add_argument("--out", required=True, help="folder for the LEF and Liberty files")
    args = parser.parse_args()

    if args.outline:
        size = outline(args.outline)
    else:
        slice_size, mask_size = floorplan.estimated_sizes()
        size = slice_size if args.module == "vrf_slice" else mask_size
    ports = read_ports(args.rtl, args.module)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(args.module, size, ports, out / f"{args.module}.lef")
    budgets = read_budgets(args.module, ports, args.budgets, out)
    # The same budget serves both corners, in two files, since the timer
    # takes one library name once.
    for corner in ("slow", "fast"):
        write_lib(args.module, size, ports, budgets, out / f"{args.module}_{corner}.lib", f"{args.module}_interim_{corner}")
    pins = sum(max(1, width) for _, _, width in ports)
    print(f"{args.module}: {size[0]:.3f} x {size[1]:.3f} um, {len(ports)} ports, {pins} pins, {len(budgets)} budgets")


if __name__ == "__main__":
    main()
