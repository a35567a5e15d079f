#!/usr/bin/env python3
"""Writes the design description of the patched copy: the same design with
its RTL, bench, cases and model taken from the copy."""

import json
import sys

source, copy, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{args} +cases={copy}/tests/cases" for args in bench["plusargs"]]
design["model"] = moved(design["model"])
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
