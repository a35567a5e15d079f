#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ROW_KEEPOUT_UM = 1.0
CHANNEL_MAX_UM = 12.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03

# per level: top routing layer, pin edges by name pattern, macro orientations
LEVELS = {
    "vrf_slice": {
        "top_layer": "M6",
        "edges": [(r"^(perm_|ld_data|perr$)", "E"), (r".", "S")],
        "macros": {"fakeregfile_32x46": (16, {"MY"})},
        "scan": 8,
    },
    "vrf_mask": {
        "top_layer": "M5",
        "edges": [(r"^(be|cmp_in)\[", "E"), (r".", "W")],
        "macros": {},
        "scan": 7,
    },
    "huaihe_vrf": {
        "top_layer": "M7",
        # scan ports sit beside the end of their chain, on any edge
        "edges": [(r"^ldi_", "S"), (r"^ldo_", "N"), (r"^scan_(in|out)\[", "NSEW"), (r".", "W")],
        "macros": {"vrf_slice": (4, None), "vrf_mask": (1, {"R0", "MX", "MY", "R180"})},
        "orient": {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "MX", "u_slice3": "R180"},
        "scan": 47,
    },
}


class Verdict:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'pass' if good else 'FAIL'} {name}: {detail}")
        self.failed += not good


def settings(config):
    found = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def synth_area(stat):
    cells = macros = 0.0
    for line in Path(stat).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0].isdigit() and re.fullmatch(r"[\d.]+(E[-+]\d+)?", words[1]):
            if "_ASAP7_75t_" in words[2]:
                cells += float(words[1])
            else:
                macros += float(words[1])
    if cells == 0.0:
        raise SystemExit(f"check_floorplan: no cell area in {stat}")
    return cells, macros


def facts_of(odb):
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "facts.json"
        script = Path(__file__).with_name("floorplan_facts.tcl")
        run = subprocess.run(["openroad", "-exit", "-no_init", str(script)], env={**__import__("os").environ, "ODB": odb, "OUT": str(out)},
                             capture_output=True, text=True, timeout=600)
        if run.returncode or not out.exists():
            raise SystemExit(f"check_floorplan: openroad could not read {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return json.loads(out.read_text())


def edge_of(box, die):
    x0, y0, x1, y1 = box
    sides = {"W": x0 - die[0], "E": die[2] - x1, "S": y0 - die[1], "N": die[3] - y1}
    side = min(sides, key=sides.get)
    return side if sides[side] < 0.5 else None


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("odb", help="placed database")
    parser.add_argument("config", help="the level's config.mk")
    parser.add_argument("--stat", help="synthesis stat report, for the starting utilization")
    args = parser.parse_args()
    rules = LEVELS[args.level]
    facts = facts_of(args.odb)
    facts["ports"] = [port for port in facts["ports"] if port["use"] not in ("POWER", "GROUND")]
    flow = settings(args.config)
    verdict = Verdict()

    # routing layers
    top = rules["top_layer"]
    verdict.item("settings/top_layer", flow.get("MAX_ROUTING_LAYER") == top, f"MAX_ROUTING_LAYER is {flow.get('MAX_ROUTING_LAYER')}, the target {top}")
    high = [port["name"] for port in facts["ports"] for shape in port["shapes"] if LAYERS.index(shape["layer"]) > LAYERS.index(top)]
    verdict.item("pins/layers", not high, f"{len(high)} pins above {top}" + (f", e.g. {high[0]}" if high else ""))

    # pin sides
    wrong = []
    for port in facts["ports"]:
        want = next(side for pattern, side in rules["edges"] if re.search(pattern, port["name"]))
        sides = {edge_of(shape["box"], facts["die"]) for shape in port["shapes"]}
        if len(sides) != 1 or not sides <= set(want):
            wrong.append(f"{port['name']} on {sorted(map(str, sides))}, wanted {want}")
    verdict.item("pins/sides", bool(facts["ports"]) and not wrong, f"{len(facts['ports'])} ports, {len(wrong)} off their edge" + (f": {wrong[0]}" if wrong else ""))

    # scan ports
    scan_in = [p for p in facts["ports"] if p["name"].startswith("scan_in")]
    scan_out = [p for p in facts["ports"] if p["name"].startswith("scan_out")]
    verdict.item("scan/ports", len(scan_in) == rules["scan"] == len(scan_out), f"{len(scan_in)} scan_in and {len(scan_out)} scan_out, the target {rules['scan']} each")

    # macros: count, orientation, inside the core, no overlap, rows kept clear
    macros = facts["macros"]
    for master, (count, orients) in rules["macros"].items():
        mine = [m for m in macros if m["master"] == master]
        verdict.item(f"macros/{master}/count", len(mine) == count, f"{len(mine)} placed, the target {count}")
        if orients:
            off = [m["name"] for m in mine if m["orient"] not in orients]
            verdict.item(f"macros/{master}/orientation", not off, f"{len(off)} not in {sorted(orients)}")
    for name, orient in rules.get("orient", {}).items():
        inst = next((m for m in macros if m["name"] == name), None)
        verdict.item(f"macros/{name}/orientation", inst is not None and inst["orient"] == orient, f"{inst and inst['orient']}, the target {orient}")
    outside = [m["name"] for m in macros if not (facts["core"][0] <= m["box"][0] and m["box"][2] <= facts["core"][2] and facts["core"][1] <= m["box"][1] and m["box"][3] <= facts["core"][3])]
    verdict.item("macros/inside", not outside, f"{len(outside)} outside the core")
    unfixed = [m["name"] for m in macros if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    verdict.item("macros/fixed", not unfixed, f"{len(unfixed)} not fixed by the floorplan")
    clash = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(a["box"], b["box"])]
    verdict.item("macros/overlap", not clash, f"{len(clash)} overlapping pairs")
    crowded = [m["name"] for m in macros for row in facts["rows"] if overlaps(m["box"], row, ROW_KEEPOUT_UM - 1e-3)]
    verdict.item("keepouts/rows", not crowded, f"{len(crowded)} macros with a row closer than {ROW_KEEPOUT_UM} um")

    # starting utilization of the partitions
    if args.stat and args.level != "huaihe_vrf":
        cells, macro_area = synth_area(args.stat)
        core = facts["core"]
        blocks = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
        used = (cells + blocks) / ((core[2] - core[0]) * (core[3] - core[1]))
        verdict.item("utilization/start", abs(used - UTILIZATION) <= UTILIZATION_TOLERANCE, f"{100 * used:.1f}% of the core from synthesis, the target {100 * UTILIZATION:.0f}%")

    # top: outline and channels between partitions
    if args.level == "huaihe_vrf":
        die = facts["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        verdict.item("outline/aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT, f"{width:.1f} x {height:.1f} um, {width / height:.3f}:1, the target {ASPECT}:1 east-west")
        blocks = [m for m in macros if m["master"] in ("vrf_slice", "vrf_mask")]
        wide = []
        for i, a in enumerate(blocks):
            for b in blocks[i + 1:]:
                gap_x = max(b["box"][0] - a["box"][2], a["box"][0] - b["box"][2])
                gap_y = max(b["box"][1] - a["box"][3], a["box"][1] - b["box"][3])
                facing = (gap_x <= 0 < gap_y) or (gap_y <= 0 < gap_x)
                if facing and a["master"] == b["master"] == "vrf_slice" and gap_y > 0 and gap_y > CHANNEL_MAX_UM:
                    wide.append(f"{a['name']}/{b['name']} {gap_y:.1f} um")
        verdict.item("channels/width", not wide, f"{len(wide)} channels wider than {CHANNEL_MAX_UM} um" + (f": {wide[0]}" if wide else ""))

    print(f"{args.level}: {verdict.failed} failed")
    sys.exit(1 if verdict.failed else 0)


if __name__ == "__main__":
    main()
