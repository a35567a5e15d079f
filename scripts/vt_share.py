#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF, at most 28% by default."""
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VERILOG_CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|SRAM|L|R)\s+\\?\S+\s*\(", re.M)
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+(\w+)_ASAP7_75t_(SL|SRAM|L|R)\b", re.M)


def count(path):
    text = Path(path).read_text()
    pattern = DEF_CELL if path.endswith(".def") else VERILOG_CELL
    totals = dict.fromkeys(FLAVOURS.values(), 0)
    for base, flavour in pattern.findall(text):
        if not PHYSICAL.match(base):
            totals[FLAVOURS[flavour]] += 1
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="+", help="netlists (.v) or placed designs (.def)")
    parser.add_argument("--max-pct", type=float, default=28.0)
    args = parser.parse_args()

    failed = False
    for path in args.design:
        totals = count(path)
        cells = sum(totals.values())
        if cells == 0:
            print(f"{path}: no standard cells found")
            failed = True
            continue
        share = 100.0 * totals["SLVT"] / cells
        verdict = "pass" if share <= args.max_pct else "FAIL"
        detail = ", ".join(f"{name} {number}" for name, number in totals.items())
        print(f"{verdict} {path}: SLVT {share:.1f}% of {cells} cells (limit {args.max_pct:g}%): {detail}")
        failed |= share > args.max_pct
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
