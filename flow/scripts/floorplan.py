#!/usr/bin/env python3
"""Partition outline, macro placement and pin sides from the synthesized area."""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.52

# The core sits this far inside the die on every side. It is a multiple of
# the row height and of the M4 track pitch, so rows and tracks line up.
CORE_MARGIN_NM = 2160

# Slice: four banks of four macros. The bank stack takes 80% of the core's
# height and the strip along the channel edge the rest, for the read-command
# buffers and the channel-side registers.
BANKS = 4
COLUMNS = 4
STACK_SHARE = 0.80

# Mask partition: a tall block in the west column, twice as high as wide.
MASK_ASPECT = 2.0

# Fraction of the mask partition's east edge given to its byte enables and
# compare bits, at the channel's west mouth.
MOUTH_PIN_SHARE = 1.0 / 3.0

MACRO = "fakeregfile_32x46"


def nm(microns):
    return int(round(microns * 1000))


def um(nanometres):
    return "%.3f" % (nanometres / 1000.0)


def round_up(value, step):
    return -(-value // step) * step


def round_down(value, step):
    return value // step * step


def lcm(a, b):
    return a * b // math.gcd(a, b)


def kit_file(*parts):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        sys.exit("floorplan.py: FLOW_HOME is not set")
    path = os.path.join(flow, "platforms", "asap7", *parts)
    if not os.path.exists(path):
        sys.exit("floorplan.py: %s not found" % path)
    return path


def lef_size(path, name):
    """SIZE of a SITE or MACRO in a LEF file, in nm."""
    text = open(path).read()
    block = re.search(r"\b(?:SITE|MACRO)\s+%s\b(.*?)\bEND\s+%s\b" % (name, name), text, re.S)
    if not block:
        sys.exit("floorplan.py: %s not in %s" % (name, path))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return nm(float(size.group(1))), nm(float(size.group(2)))


def pin_centres(path):
    """Heights of the signal pins' centres above the macro's origin, in nm."""
    text = open(path).read()
    centres = set()
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            centres.add((nm(float(rect.group(2))) + nm(float(rect.group(4)))) // 2)
    if not centres:
        sys.exit("floorplan.py: no signal pins in %s" % path)
    return sorted(centres)


def track_grid(path, layer):
    """Offset and pitch of a layer's horizontal tracks, in nm."""
    for line in open(path):
        words = line.split()
        if words[:2] == ["make_tracks", layer]:
            keys = dict(zip(words[2::2], words[3::2]))
            return nm(float(keys["-y_offset"])), nm(float(keys["-y_pitch"]))
    sys.exit("floorplan.py: no tracks for %s in %s" % (layer, path))


def synth_area(path):
    """Standard-cell area in um2 and macro count from Yosys's stat report."""
    cells = 0.0
    macros = 0
    for line in open(path):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not re.match(r"[\d.]+(E[-+]\d+)?$", words[1]):
            continue
        count, area, name = int(words[0]), float(words[1]), words[2]
        if name == MACRO:
            macros += count
        elif "_ASAP7_75t_" in name:
            cells += area
    if cells == 0.0:
        sys.exit("floorplan.py: no cell area in %s" % path)
    return cells, macros


def write(path, text):
    """Write only a changed file, so that make reruns only what depends on it."""
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as out:
        out.write(text)


def slice_plan(cells_um2, macros):
    site_w, row_h = lef_size(kit_file("lef", "asap7sc7p5t_28_L_1x_220121a.lef"), "asap7sc7p5t")
    macro_lef = kit_file("lef", MACRO + ".lef")
    macro_w, macro_h = lef_size(macro_lef, MACRO)
    centres = pin_centres(macro_lef)
    track_offset, track_pitch = track_grid(kit_file("openRoad", "make_tracks.tcl"), "M4")
    if macros != BANKS * COLUMNS:
        sys.exit("floorplan.py: %d macros, expected %d" % (macros, BANKS * COLUMNS))

    # A macro must start on a row boundary and put its M4 pins on M4 tracks,
    # so bank positions step by the least common multiple of the two pitches
    # from a core origin that lies on both.
    step = lcm(row_h, track_pitch)
    if CORE_MARGIN_NM % step:
        sys.exit("floorplan.py: core margin %d nm is off the %d nm grid" % (CORE_MARGIN_NM, step))
    off_track = [c for c in centres if (CORE_MARGIN_NM + c - track_offset) % track_pitch]
    if off_track:
        sys.exit("floorplan.py: %d macro pins would miss the M4 tracks" % len(off_track))
    bank_pitch = round_up(macro_h, step)
    stack_h = (BANKS - 1) * bank_pitch + macro_h

    macro_um2 = macros * macro_w * macro_h / 1e6
    core_um2 = (cells_um2 + macro_um2) / UTILIZATION
    core_h = round_up(int(stack_h / STACK_SHARE), step)
    core_w = round_up(int(core_um2 * 1e6 / core_h), lcm(site_w, track_pitch))
    x0 = y0 = CORE_MARGIN_NM

    column_pitch = round_down(core_w // COLUMNS, site_w)
    column_x = [x0 + m * column_pitch for m in range(COLUMNS)]
    top_bank_y = y0 + round_down(core_h - macro_h, step)
    bank_y = [top_bank_y - (BANKS - 1 - b) * bank_pitch for b in range(BANKS)]

    summary = (
        "# Synthesized cell area %.1f um2 and %d macros of %.1f um2 at %d%% utilization\n"
        "# give a core of %s x %s um.\n" % (cells_um2, macros, macro_w * macro_h / 1e6,
                                           round(UTILIZATION * 100), um(core_w), um(core_h)))

    tcl = """# vrf_slice floorplan, written by flow/scripts/floorplan.py
#
{summary}

# register-file macros
#
# Four columns of four banks. Column m holds bytes 4m to 4m+3 of every bank,
# and its datapath lies east of it, so the macros are mirrored to face their
# pins east. Bank 0 is nearest the channel edge, where the read commands
# enter. Positions lie on rows and put the pins on M4 tracks.
set column_x {{{column_x}}}
set bank_y {{{bank_y}}}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {{
    if {{[[$inst getMaster] getName] ne "{macro}"}} continue
    set name [$inst getName]
    if {{![regexp {{g_bank\\\\?\\[(\\d+)\\\\?\\]\\.g_macro\\\\?\\[(\\d+)\\\\?\\]}} $name -> bank column]}} {{
        error "macro $name belongs to no bank and column"
    }}
    place_macro -macro_name $name -orientation MY -exact \\
        -location [list [lindex $column_x $column] [lindex $bank_y $bank]]
    incr placed
}}
if {{$placed != {count}}} {{
    error "placed $placed register-file macros, expected {count}"
}}

# pins
#
# Permute operands and results, load taps and the parity flag face the spine
# (east). They are spread over the whole edge rather than its half nearest
# the channel, which halves their density where the spine meets them. Every
# other pin (control, byte enables and compare bits, ring, scan, clocks)
# faces the horizontal channel (south).
set spine {{}}
set channel {{}}
foreach bterm [[ord::get_db_block] getBTerms] {{
    set name [$bterm getName]
    if {{[regexp {{^(perm_|ld_data|perr$)}} $name]}} {{
        lappend spine $name
    }} else {{
        lappend channel $name
    }}
}}
set_io_pin_constraint -pin_names $spine -region right:*
set_io_pin_constraint -pin_names $channel -region bottom:*
""".format(summary=summary.rstrip("\n"),
           column_x=" ".join(um(x) for x in column_x),
           bank_y=" ".join(um(y) for y in bank_y),
           macro=MACRO, count=BANKS * COLUMNS)
    return core_w, core_h, tcl


def mask_plan(cells_um2, macros):
    site_w, row_h = lef_size(kit_file("lef", "asap7sc7p5t_28_L_1x_220121a.lef"), "asap7sc7p5t")
    track_offset, track_pitch = track_grid(kit_file("openRoad", "make_tracks.tcl"), "M4")
    if macros:
        sys.exit("floorplan.py: the mask partition has no macros, found %d" % macros)

    # The height steps by 2.16 um, which is 2.6% of the core, so each side
    # is rounded either way and the pair nearest the target utilization wins.
    step = lcm(row_h, track_pitch)
    width_step = lcm(site_w, track_pitch)
    core_um2 = cells_um2 / UTILIZATION
    width = nm(math.sqrt(core_um2 / MASK_ASPECT))
    pairs = []
    for core_w in (round_down(width, width_step), round_up(width, width_step)):
        height = int(core_um2 * 1e6 / core_w)
        for core_h in (round_down(height, step), round_up(height, step)):
            pairs.append((abs(cells_um2 * 1e6 / (core_w * core_h) - UTILIZATION), core_w, core_h))
    _, core_w, core_h = min(pairs)
    y0 = CORE_MARGIN_NM
    mouth_h = round_up(int(core_h * MOUTH_PIN_SHARE), row_h)
    mouth_from = y0 + round_down((core_h - mouth_h) // 2, row_h)

    tcl = """# vrf_mask floorplan, written by flow/scripts/floorplan.py
#
# Synthesized cell area {cells:.1f} um2 at {util}% utilization gives a core of
# {w} x {h} um.

# pins
#
# Byte enables and compare bits go to and from every slice through the
# channel's west mouth, which the middle of the east edge faces. Every other
# pin (scheduler, scalar result, reset tree, ring, scan, clocks) faces the
# west strip.
set mouth {{}}
set strip {{}}
foreach bterm [[ord::get_db_block] getBTerms] {{
    set name [$bterm getName]
    if {{[regexp {{^(be|cmp_in)\\[}} $name]}} {{
        lappend mouth $name
    }} else {{
        lappend strip $name
    }}
}}
set_io_pin_constraint -pin_names $mouth -region right:{mouth_from}-{mouth_to}
set_io_pin_constraint -pin_names $strip -region left:*
""".format(cells=cells_um2, util=round(UTILIZATION * 100), w=um(core_w), h=um(core_h),
           mouth_from=um(mouth_from), mouth_to=um(mouth_from + mouth_h))
    return core_w, core_h, tcl


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["vrf_slice", "vrf_mask"])
    parser.add_argument("stat", help="Yosys stat report of the synthesized netlist")
    parser.add_argument("out", help="folder for floorplan.mk and floorplan.tcl")
    args = parser.parse_args()

    cells_um2, macros = synth_area(args.stat)
    os.makedirs(args.out, exist_ok=True)
    plan = slice_plan if args.level == "vrf_slice" else mask_plan
    core_w, core_h, tcl = plan(cells_um2, macros)

    m = CORE_MARGIN_NM
    make = ("# %s outline, written by flow/scripts/floorplan.py\n"
            "export DIE_AREA = 0 0 %s %s\n"
            "export CORE_AREA = %s %s %s %s\n"
            % (args.level, um(core_w + 2 * m), um(core_h + 2 * m),
               um(m), um(m), um(core_w + m), um(core_h + m)))
    write(os.path.join(args.out, "floorplan.mk"), make)
    write(os.path.join(args.out, "floorplan.tcl"), tcl)
    print("%s: cells %.1f um2, core %s x %s um" % (args.level, cells_um2, um(core_w), um(core_h)))


if __name__ == "__main__":
    main()
