#!/usr/bin/env python3
"""Feed points of the top's supply bumps on its M9 straps, for the IR-drop check."""
import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_DB = "build/huaihe_vrf/results/asap7/huaihe_vrf/base/6_final.odb"
DEFAULT_OUT = "signoff/huaihe_vrf.power.toml"
LAYER = "M9"
PITCH = 50.0
PAD = 16.0
STEP = 2.0

# VSS bumps are shifted by half a pitch in both axes, which makes the two
# rails a checkerboard.
RAILS = {"VDD": 0.0, "VSS": PITCH / 2}

STRAPS_TCL = r"""
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set out [open $::env(BUMP_STRAPS) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach name $::env(BUMP_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(BUMP_LAYER)} continue
            puts $out "strap $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
"""


class BumpError(Exception):
    pass


def read_straps(db, shown):
    """Die box and each rail's straps on LAYER, in um."""
    with tempfile.TemporaryDirectory(prefix="bumps") as work:
        script = Path(work) / "straps.tcl"
        facts = Path(work) / "straps.txt"
        script.write_text(STRAPS_TCL)
        env = dict(os.environ, BUMP_DB=str(db), BUMP_STRAPS=str(facts), BUMP_LAYER=LAYER,
                   BUMP_NETS=" ".join(RAILS))
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], env=env,
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise BumpError(f"openroad did not run: {error}")
        if result.returncode != 0 or not facts.exists():
            tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
            raise BumpError(f"openroad failed on {shown} (exit {result.returncode}):\n{tail}")
        lines = facts.read_text().splitlines()

    dbu = float(lines[0].split()[1])
    die = [int(value) / dbu for value in lines[1].split()[1:]]
    straps = {rail: [] for rail in RAILS}
    for line in lines[2:]:
        _, rail, *box = line.split()
        straps[rail].append([int(value) / dbu for value in box])
    return die, straps


def bump_sites(die, offset):
    """Bump centres of one rail whose pad lies inside the die, on a grid from its lower-left corner."""
    x_min, y_min, x_max, y_max = die
    half = PAD / 2
    sites = []
    y = y_min + offset
    while y + half <= y_max:
        x = x_min + offset
        while x + half <= x_max:
            if x - half >= x_min and y - half >= y_min:
                sites.append((x, y))
            x += PITCH
        y += PITCH
    return sites


def bump_points(site, straps):
    """Points every STEP along the centre line of each strap under the pad."""
    x, y = site
    half = PAD / 2
    offsets = [-half + STEP / 2 + STEP * n for n in range(int(PAD / STEP))]
    points = set()
    for x_lo, y_lo, x_hi, y_hi in straps:
        if y_hi - y_lo >= x_hi - x_lo:
            centre = (x_lo + x_hi) / 2
            if abs(centre - x) <= half:
                points.update((centre, y + step) for step in offsets if y_lo <= y + step <= y_hi)
        else:
            centre = (y_lo + y_hi) / 2
            if abs(centre - y) <= half:
                points.update((x + step, centre) for step in offsets if x_lo <= x + step <= x_hi)
    return sorted(points)


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def coordinate(value):
    """A TOML float, which keeps its decimal point."""
    text = number(value)
    return text if "." in text else text + ".0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", nargs="?", default=DEFAULT_DB, help=f"top database (default: {DEFAULT_DB})")
    parser.add_argument("--out", default=DEFAULT_OUT, help=f"sources file (default: {DEFAULT_OUT})")
    args = parser.parse_args()

    db = Path(args.db).absolute()
    shown = os.path.relpath(db, ROOT) if db.is_relative_to(ROOT) else str(db)
    if not db.is_file():
        raise BumpError(f"no database at {shown}")

    die, straps = read_straps(db, shown)
    for rail in RAILS:
        if not straps[rail]:
            raise BumpError(f"{rail} has no {LAYER} strap in {shown}")

    tables = {}
    for rail, offset in RAILS.items():
        bumps = []
        for site in bump_sites(die, offset):
            points = bump_points(site, straps[rail])
            if not points:
                raise BumpError(f"{rail} bump at ({number(site[0])}, {number(site[1])}) has no {LAYER} strap "
                                f"under its {number(PAD)} um pad")
            bumps.append(points)
        if not bumps:
            raise BumpError(f"no {rail} bump pad fits inside the die of {shown}")
        tables[rail] = bumps

    # The header names no database, so that the base and its ECO, which
    # share the die and the straps, write the same file.
    lines = ["# Generated by scripts/bump_sources.py from the routed top's die and M9 straps",
             f"# {number(PAD)} um pads on a {number(PITCH)} um grid for each rail, "
             f"feed points every {number(STEP)} um on the {LAYER} straps under each pad",
             "[power]"]
    for rail, bumps in tables.items():
        lines.append(f"sources.{rail} = [")
        for points in bumps:
            lines.append("  " + ", ".join(f'["{LAYER}", {coordinate(x)}, {coordinate(y)}]' for x, y in points) + ",")
        lines.append("]")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    for rail, bumps in tables.items():
        print(f"{rail}: {len(bumps)} bumps, {sum(len(points) for points in bumps)} points, "
              f"{len(straps[rail])} {LAYER} straps")
    print(f"die {number(die[2] - die[0])} x {number(die[3] - die[1])} um, wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BumpError as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        sys.exit(1)
