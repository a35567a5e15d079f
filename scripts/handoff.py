#!/usr/bin/env python3
"""Hand-off views of every level, from the final databases of make signoff."""

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import port_budgets

PARTITIONS = ("vrf_slice", "vrf_mask")
TOP = "huaihe_vrf"
CORNERS = ("SS", "TT", "FF")
LIBRARY_VARIABLES = {"SS": "SLOW_LIB_FILES", "TT": "TYPICAL_LIB_FILES", "FF": "FAST_LIB_FILES"}


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def results(level):
    """Final databases: the ECO's for the top, the flow's for the partitions."""
    variant = "eco" if level == "huaihe_vrf" else "base"
    return Path("build") / level / "results/asap7" / level / variant


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modes(level):
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    found = {mode["name"]: [Path(sdc) for sdc in mode["sdc"]] for mode in config.get("mode", [])}
    if not found:
        fail(f"signoff/{level}.toml names no [[mode]]")
    return found


def inputs(level, flat):
    """Every file that the level's hand-off reads, by role."""
    base = results(level)
    files = {name: base / f"6_final.{name}" for name in ("odb", "gds", "v", "spef")}
    if level in PARTITIONS:
        files["lef"] = base / f"{level}.lef"
        for corner in CORNERS:
            files[f"lib_{corner}"] = Path("build") / level / "views" / f"{level}_{corner}.lib"
        for mode in port_budgets.MODES:
            for corner in port_budgets.CORNERS:
                files[f"slack_{mode}_{corner}"] = flat / mode / corner / "ports.csv"
    for mode, sdcs in modes(level).items():
        for index, sdc in enumerate(sdcs):
            files[f"sdc_{mode}_{index}"] = sdc
    return files


def run(command, log, environment):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    if status:
        fail(f"{' '.join(map(str, command))} exited with {status}, see {log}")


def openroad(script, log, threads, **environment):
    run(["openroad", "-threads", str(threads), "-exit", "-no_init", "-no_splash", script],
        log, {key: str(value) for key, value in environment.items()})


def produced(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} was not written")
    return path


# GDS of the top
#
# Each partition cell, merged here from the partition GDS when it is empty,
# must hold the shapes and instances of that GDS. Shapes are compared as sets,
# because the ORFS merge leaves the shapes of shared library and via cells
# once per level in the same place.
def contents(layout, cell):
    shapes = {(str(layout.get_info(layer)), str(shape)) for layer in layout.layer_indexes()
              for shape in cell.shapes(layer).each()}
    instances = {(layout.cell(instance.cell_index).name, str(instance.trans)) for instance in cell.each_inst()}
    return shapes, instances


def top_gds(source, target, partition_gds):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    notes = []
    merged = False
    for level, path in partition_gds.items():
        part = db.Layout()
        part.read(str(path))
        cell = layout.cell(level)
        if cell is None:
            fail(f"{source} has no cell {level}")
        if cell.is_empty():
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
            layout.read(str(path), options)
            merged = True
        own = part.cell(level)
        names = [part.cell(index).name for index in [own.cell_index()] + list(own.called_cells())]
        differing = [name for name in names
                     if layout.cell(name) is None
                     or contents(layout, layout.cell(name)) != contents(part, part.cell(name))]
        if differing:
            fail(f"{source}: {len(differing)} cells under {level} differ from {path}, e.g. {differing[:3]}")
        notes.append(f"{level} {'merged here' if merged else 'already merged'}, "
                     f"its {len(names)} cells hold the shapes of {path}")
    if merged:
        layout.write(str(target))
    else:
        shutil.copyfile(source, target)
    return "; ".join(notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--flat", type=Path, default=Path("build/flat_timing"))
    parser.add_argument("--levels", nargs="+", default=list(PARTITIONS) + [TOP])
    arguments = parser.parse_args()

    libraries = {corner: os.environ.get(f"LIBS_{corner}", "").split() for corner in CORNERS}
    for corner, files in libraries.items():
        if not files:
            fail(f"LIBS_{corner} names no Liberty file")

    # every input first, so that a missing one stops the run before it writes
    needed = {level: inputs(level, arguments.flat) for level in arguments.levels}
    if TOP in arguments.levels:
        for level in PARTITIONS:
            needed.setdefault(level, inputs(level, arguments.flat))
    missing = sorted({str(path) for files in needed.values() for path in files.values()
                      if not path.is_file() or path.stat().st_size == 0}
                     | {path for files in libraries.values() for path in files if not Path(path).is_file()})
    for path in missing:
        print(f"handoff: missing {path}")
    if missing:
        fail(f"{len(missing)} input files missing; make signoff writes the final databases "
             "and make huaihe_vrf-flat-timing the port slacks")

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"],
                             capture_output=True, text=True).stdout.splitlines()
    if not commit:
        fail("git gives no commit for this checkout")
    revision = commit + (f" (tree dirty: {len(changed)} files changed)" if changed else "")

    rows = []
    for level in arguments.levels:
        files = needed[level]
        out = arguments.out / level
        work = arguments.out / "work" / level
        shutil.rmtree(out, ignore_errors=True)
        shutil.rmtree(work, ignore_errors=True)
        out.mkdir(parents=True)
        work.mkdir(parents=True)
        database = files["odb"]
        database_sum = sha256(database)

        def record(path, view, made_from, corner="", mode="", note=""):
            rows.append({"level": level, "file": str(path.relative_to(arguments.out)), "view": view,
                         "corner": corner, "mode": mode, "bytes": path.stat().st_size, "sha256": sha256(path),
                         "made_from": str(made_from), "database": str(database),
                         "database_sha256": database_sum, "commit": revision, "note": note})

        def copy(source, name, view, **fields):
            target = out / name
            shutil.copyfile(source, target)
            record(target, view, source, **fields)

        print(f"handoff: {level}")

        # layout
        if level == TOP:
            target = out / f"{level}.gds"
            note = top_gds(files["gds"], target, {part: needed[part]["gds"] for part in PARTITIONS})
            record(target, "gds", files["gds"], note=note + "; the register-file macro has no layout in the kit")
        else:
            copy(files["gds"], f"{level}.gds", "gds", note="the register-file macro has no layout in the kit")

        # netlists
        copy(files["v"], f"{level}.v", "netlist", note="without supply pins")
        target = out / f"{level}.pg.v"
        openroad("scripts/handoff_netlist.tcl", work / "netlist.log", arguments.threads,
                 ODB=database, OUT=target)
        record(produced(target), "netlist", database, note="with supply pins, write_verilog -include_pwr_gnd")

        # parasitics
        for corner in CORNERS:
            copy(files["spef"], f"{level}_{corner}.spef", "spef", corner=corner,
                 note="the kit has one set of extraction rules, so every corner holds the same extraction")

        # abstract and timing views
        if level in PARTITIONS:
            copy(files["lef"], f"{level}.lef", "lef", note="write_abstract_lef on the routed partition")
            for corner in CORNERS:
                copy(files[f"lib_{corner}"], f"{level}_{corner}.lib", "liberty", corner=corner,
                     note="write_timing_model, one corner a session")
        else:
            # The flow's view script reads its database from RESULTS_DIR and
            # writes the abstract there, so it gets links in a work folder.
            for suffix in ("odb", "spef"):
                (work / f"6_final.{suffix}").symlink_to(files[suffix].resolve())
            func_sdc = modes(level)["func"][0]
            views_sdc = work / f"{level}.views.sdc"
            clocks = [line for line in func_sdc.read_text().splitlines()
                      if line.startswith(("create_clock", "set_case_analysis"))]
            views_sdc.write_text(f"# clocks and case analysis of {func_sdc}, without driving cells, margins or derates\n"
                                 + "\n".join(clocks) + "\n")
            for corner in CORNERS:
                partition_libs = [str(needed[part][f"lib_{corner}"]) for part in PARTITIONS]
                openroad("flow/scripts/write_views.tcl", work / f"views_{corner}.log", arguments.threads,
                         VIEW_CORNER=corner, DESIGN_NAME=level, RESULTS_DIR=work, VIEW_SDC=views_sdc,
                         VIEW_DIR=out, **{LIBRARY_VARIABLES[corner]: " ".join(libraries[corner] + partition_libs)})
                record(produced(out / f"{level}_{corner}.lib"), "liberty", database, corner=corner,
                       note="write_timing_model, one corner a session, partitions by their own views")
            target = out / f"{level}.lef"
            shutil.move(produced(work / f"{level}.lef"), target)
            record(target, "lef", database, note="write_abstract_lef -bloat_occupied_layers")

        # constraints of each mode, as sign-off reads them, written whole at SS
        slow = libraries["SS"] + ([str(needed[part]["lib_SS"]) for part in PARTITIONS] if level == TOP else [])
        for mode, sdcs in modes(level).items():
            target = out / f"{level}.{mode}.sdc"
            openroad("scripts/handoff_sdc.tcl", work / f"sdc_{mode}.log", arguments.threads,
                     LIBS=" ".join(slow), ODB=database, SPEF=files["spef"], SDC=" ".join(map(str, sdcs)), OUT=target)
            record(produced(target), "sdc", " ".join(map(str, sdcs)), mode=mode,
                   note="the mode's files resolved by write_sdc at SS; their comments give each exception's reason")

        # port budgets, from the flat timing of the top with every level
        if level in PARTITIONS:
            slack_files = [path for role, path in files.items() if role.startswith("slack_")]
            flat_rows = port_budgets.slacks(arguments.flat)
            for mode in modes(level):
                target = out / f"{level}.budget.{mode}.sdc"
                port_budgets.budget_sdc(level, mode, arguments.out, flat_rows, target, f"the flat timing in {arguments.flat}")
                record(target, "budget sdc", " ".join(map(str, slack_files)), mode=mode,
                       note="port delays of the mode by port group, with the slack of the flat timing of every level")

    manifest = arguments.out / "MANIFEST.csv"
    kept = []
    if manifest.exists():
        with open(manifest) as stream:
            kept = [row for row in csv.DictReader(stream) if row["level"] not in arguments.levels]
    with open(manifest, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(kept + rows)
    print(f"handoff: {len(rows)} files of {', '.join(arguments.levels)} in {arguments.out}, listed in {manifest}")


if __name__ == "__main__":
    main()
