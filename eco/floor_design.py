#!/usr/bin/env python3
# ======================================================================
# floor_design.py : design.json of the patched copy
# ======================================================================
"""Points the copy's design.json at the copy.

    floor_design.py SOURCE_COPY

Sign-off and the flow read every path from the project's root, so the
RTL, bench, cases and model of the copy are named with its folder. The
bench takes the folder of its cases from +cases.
"""

import json
import os
import sys

source = sys.argv[1].rstrip("/")
path = os.path.join(source, "design.json")
design = json.load(open(path))


def moved(name):
    return f"{source}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
bench["plusargs"] = [f"{run} +cases={source}/tests/cases/" for run in bench["plusargs"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
