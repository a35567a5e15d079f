#!/usr/bin/env python3
"""Top floorplan of huaihe_vrf: outline, partition sites, spine and channels."""

import argparse
import math
import pathlib
import re
import sys

# ASAP7 placement grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# first estimates of cell area
SCAN_FLOP_AREA = 0.36
LOGIC_CELL_AREA = 0.09
FLOP_SHARE = 1.0 / 6.0
MACRO_AREA = 6.08 * 16.8
UTILIZATION = 0.52

SLICE_CELLS = 22000
SLICE_MACROS = 16
MASK_CELLS = 18000

ASPECT = 1.6
SPINE_WIDTH = 40.0
# Both channels stay under the 12 um limit. The channel between the slice
# rows carries every west-to-east signal, and the gap beside the mask
# partition takes the byte-enable and compare wires from its 28 um pin band
# into the 12 um channel. At 10.8 and 5.4 um the mouth overflowed by some
# 1,000 edges at global routing.
CHANNEL_WIDTH = 11.88
MASK_GAP = 10.8
STRIP_MIN_WIDTH = 12.0

# place_macro moves a partition by up to a track to put its pins on tracks,
# so partitions keep this much from the die edge.
EDGE_MARGIN = 0.27

# The rows keep two rows' height from the north and south die edges. A rail
# on the die edge gets no via stack to the straps, which left the bottom
# row's ground cut off.
CORE_MARGIN_Y = 2 * ROW_HEIGHT


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 4)


def lef_size(path, macro):
    text = pathlib.Path(path).read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not match:
        sys.exit(f"floorplan.py: no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def estimated_area(cells, macros):
    cell_area = cells * (FLOP_SHARE * SCAN_FLOP_AREA + (1 - FLOP_SHARE) * LOGIC_CELL_AREA)
    return (cell_area + macros * MACRO_AREA) / UTILIZATION


def estimated_sizes():
    """Slice and mask shapes that fill a 1.6:1 outline with the narrowest west strip."""
    slice_area = estimated_area(SLICE_CELLS, SLICE_MACROS)
    mask_area = estimated_area(MASK_CELLS, 0)

    def excess_width(height):
        mask_width = mask_area / height
        width = STRIP_MIN_WIDTH + mask_width + MASK_GAP + 2 * slice_area / height + SPINE_WIDTH
        return width - ASPECT * (2 * height + CHANNEL_WIDTH)

    low, high = 20.0, 400.0
    for _ in range(100):
        middle = (low + high) / 2
        if excess_width(middle) > 0:
            low = middle
        else:
            high = middle
    slice_height = snap_up(high, ROW_HEIGHT)
    slice_width = snap_up(slice_area / slice_height, SITE_WIDTH)
    mask_height = slice_height
    mask_width = snap_up(mask_area / mask_height, SITE_WIDTH)
    return (slice_width, slice_height), (mask_width, mask_height)


def plan(slice_size, mask_size):
    slice_width, slice_height = slice_size
    mask_width, mask_height = mask_size
    spine = snap(SPINE_WIDTH, SITE_WIDTH)
    channel = snap(CHANNEL_WIDTH, ROW_HEIGHT)
    gap = snap(MASK_GAP, SITE_WIDTH)

    # The outline is the smallest 1.6:1 rectangle that holds the 2x2 block,
    # the mask column and the narrowest west strip.
    width_needed = STRIP_MIN_WIDTH + mask_width + gap + 2 * slice_width + spine + EDGE_MARGIN
    height_needed = 2 * slice_height + channel + 2 * EDGE_MARGIN
    rows = math.ceil(max(height_needed, width_needed / ASPECT) / ROW_HEIGHT - 1e-6)
    height = round(rows * ROW_HEIGHT, 4)
    width = round(rows * ROW_HEIGHT * ASPECT, 4)

    # Spare height goes to equal margins north and south of the slices,
    # spare width to the west strip.
    margin = snap((height - height_needed) / 2 + EDGE_MARGIN, ROW_HEIGHT)
    strip = snap(width - (mask_width + gap + 2 * slice_width + spine + EDGE_MARGIN), SITE_WIDTH)
    while strip + mask_width + gap + 2 * slice_width + spine + EDGE_MARGIN > width + 1e-6:
        strip = round(strip - SITE_WIDTH, 4)

    mask_x = strip
    west_x = snap(mask_x + mask_width + gap, SITE_WIDTH)
    spine_x = snap_up(west_x + slice_width, SITE_WIDTH)
    east_x = round(spine_x + spine, 4)
    south_y = margin
    north_y = snap_up(south_y + slice_height + channel, ROW_HEIGHT)
    channel_mid = (south_y + slice_height + north_y) / 2
    mask_y = snap(channel_mid - mask_height / 2, ROW_HEIGHT)
    if east_x + slice_width + EDGE_MARGIN > width + 1e-6 or north_y + slice_height + EDGE_MARGIN > height + 1e-6:
        sys.exit("floorplan.py: partitions do not fit the outline")

    return {
        "die": (0.0, 0.0, width, height),
        "strip": strip,
        "spine": (spine_x, 0.0, east_x, height),
        "partitions": {
            "u_slice0": (west_x, north_y, "R0"),
            "u_slice1": (east_x, north_y, "MY"),
            "u_slice2": (west_x, south_y, "MX"),
            "u_slice3": (east_x, south_y, "R180"),
            "u_mask": (mask_x, mask_y, "R0"),
        },
    }


def tcl_list(values):
    return "{" + " ".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in values) + "}"


def write(path, text):
    """Write only a changed file, so that make redoes only what depends on it."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def tcl_text(result):
    lines = ["# huaihe_vrf floorplan, written by floorplan.py", ""]
    for key in ("die", "spine"):
        lines.append(f"set ::plan_{key} {tcl_list(result[key])}")
    for name, (x, y, orient) in result["partitions"].items():
        lines.append(f"set ::plan_partition({name}) {tcl_list((x, y, orient))}")
    return "\n".join(lines) + "\n"


def make_text(result):
    x0, y0, x1, y1 = result["die"]
    die = " ".join(f"{value:.4f}" for value in result["die"])
    core = " ".join(f"{value:.4f}" for value in (x0, y0 + CORE_MARGIN_Y, x1, y1 - CORE_MARGIN_Y))
    return f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", help="vrf_slice abstract")
    parser.add_argument("--mask-lef", help="vrf_mask abstract")
    parser.add_argument("--out", help="folder for floorplan.tcl and floorplan.mk")
    parser.add_argument("--estimate", action="store_true", help="print partition sizes estimated from cell counts")
    args = parser.parse_args()

    if args.estimate:
        for name, (width, height) in zip(("vrf_slice", "vrf_mask"), estimated_sizes()):
            print(f"{name} {width:.3f} {height:.3f}")
        return
    if not (args.slice_lef and args.mask_lef and args.out):
        parser.error("--slice-lef, --mask-lef and --out are needed")

    slice_size = lef_size(args.slice_lef, "vrf_slice")
    mask_size = lef_size(args.mask_lef, "vrf_mask")
    result = plan(slice_size, mask_size)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write(out / "floorplan.tcl", tcl_text(result))
    write(out / "floorplan.mk", make_text(result))

    width, height = result["die"][2:]
    print(f"outline {width:.3f} x {height:.3f} um ({width / height:.3f}:1)")
    print(f"vrf_slice {slice_size[0]:.3f} x {slice_size[1]:.3f}, vrf_mask {mask_size[0]:.3f} x {mask_size[1]:.3f}")
    print(f"west strip {result['strip']:.3f} um, spine {result['spine'][0]:.3f} to {result['spine'][2]:.3f}")
    for name, (x, y, orient) in result["partitions"].items():
        print(f"{name:9s} {orient:5s} at ({x:.3f}, {y:.3f})")


if __name__ == "__main__":
    main()
