#!/usr/bin/env python3
# ======================================================================
# stage_keep.py : Keep or clear flow stages by input content
# ======================================================================
"""Decides, stage by stage, whether a saved database still holds.

    stage_keep.py RESULTS_DIR LAST_STAGE
    stage_keep.py RESULTS_DIR eco ECO_RESULTS_DIR

The flow's make rules compare dates, and a fresh checkout gives every
source a new date. Each stage here has a digest of its inputs' content,
chained to the stage before it. Where the digest matches the one saved
with the stage's results, the results are touched in stage order so that
make takes them as up to date. Where it differs, the stage's results and
every later stage's are removed, and make rebuilds them. The thread count
is not part of the digest, so a check run at another count keeps the
databases.
"""

import hashlib
import json
import os
import sys
import time

STAGES = [
    ("synth",     "1_", ["flow/config.mk", "flow/synth_memories.tcl", "constraints/bbrx_func.sdc"]),
    ("floorplan", "2_", ["flow/core_size.tcl", "flow/macro_rows.tcl", "flow/macros.tcl",
                         "flow/pins.tcl", "flow/rows.tcl", "flow/pdn.tcl", "flow/tracks.tcl",
                         "flow/fastroute.tcl", "flow/scan_replace.tcl"]),
    ("place",     "3_", ["flow/scan_stitch.tcl", "flow/pre_resize.tcl"]),
    ("cts",       "4_", ["flow/config_cts.mk", "flow/clock_trunk.tcl", "flow/pre_cts.tcl", "flow/post_cts.tcl", "flow/clock_groups.tcl",
                         "constraints/skew_schedule.tcl"]),
    ("route",     "5_", ["flow/config_route.mk", "flow/pre_grt.tcl", "flow/sram_diodes.tcl"]),
    ("final",     "6_", []),
]


def digest(previous, paths, extra):
    hash_ = hashlib.sha256(previous.encode())
    hash_.update(extra.encode())
    for path in paths:
        hash_.update(path.encode())
        with open(path, "rb") as source:
            hash_.update(source.read())
    return hash_.hexdigest()


def logs_of(results):
    """The flow's log folder beside a results folder."""
    parts = os.path.normpath(results).split(os.sep)
    index = len(parts) - 1 - parts[::-1].index("results")
    return os.sep.join(parts[:index] + ["logs"] + parts[index + 1:])


def touch_in_order(paths):
    """Dates every kept file now, in the order of its old date.

    The flow's make rules chain results and logs (a stage's log after the
    database it read, the GDS after the DEF), so the kept files keep their
    order and only move to the present.
    """
    now = time.time_ns()
    ordered = sorted(paths, key=lambda path: os.stat(path).st_mtime_ns)
    for step, path in enumerate(ordered):
        stamp = now + step * 1000
        os.utime(path, ns=(stamp, stamp))


def stage_files(results, prefix):
    """A stage's results and logs: the files whose names start with prefix.

    Synthesis also writes clock_period.txt, which the flow remakes, and
    with it every stage, when the file is older than the constraints.
    """
    found = []
    for folder in (results, logs_of(results)):
        if os.path.isdir(folder):
            found += [os.path.join(folder, f) for f in os.listdir(folder)
                      if f.startswith(prefix) or (prefix == "1_" and f == "clock_period.txt")]
    return sorted(found)


def keep_eco(base, eco):
    """The ECO stage: its own folder, chained to the base's final stage."""
    stamp_final = os.path.join(base, ".digest_final")
    previous = open(stamp_final).read().strip() if os.path.exists(stamp_final) else ""
    current = digest(previous, ["flow/eco.sh", "flow/eco_analysis.tcl", "flow/eco.tcl", "flow/sram_diodes.tcl"], "eco")
    os.makedirs(eco, exist_ok=True)
    stamp = os.path.join(eco, ".digest_eco")
    outputs = sorted(f for f in os.listdir(eco) if f.startswith("6_"))
    saved = open(stamp).read().strip() if os.path.exists(stamp) else None
    if not previous or saved != current or "6_final.gds" not in outputs:
        for output in outputs:
            os.remove(os.path.join(eco, output))
        with open(stamp, "w") as handle:
            handle.write(current + "\n")
        print("stage eco: inputs changed, results cleared" if outputs else "stage eco: to be built")
        return
    touch_in_order(stage_files(eco, "6_"))
    print("stage eco: inputs unchanged, results kept")


def main():
    if sys.argv[2] == "eco":
        keep_eco(sys.argv[1], sys.argv[3])
        return
    results, last = sys.argv[1], sys.argv[2]
    names = [name for name, _, _ in STAGES]
    # Only the sources and the top of design.json reach synthesis.
    with open("design.json") as handle:
        design = json.load(handle)
    rtl = design["files"]
    sources = json.dumps({"top": design["top"], "files": rtl, "inc": design.get("inc", [])}, sort_keys=True)

    os.makedirs(results, exist_ok=True)
    previous = ""
    clearing = False
    kept = []
    for name, prefix, inputs in STAGES[:names.index(last) + 1]:
        paths = (rtl if name == "synth" else []) + [p for p in inputs if os.path.exists(p)]
        extra = sources if name == "synth" else ""
        current = digest(previous, paths, extra)
        previous = current
        stamp = os.path.join(results, f".digest_{name}")
        outputs = sorted(f for f in os.listdir(results) if f.startswith(prefix))

        saved = open(stamp).read().strip() if os.path.exists(stamp) else None
        if clearing or saved != current or not outputs:
            clearing = True
            for output in outputs:
                os.remove(os.path.join(results, output))
            with open(stamp, "w") as handle:
                handle.write(current + "\n")
            if outputs:
                print(f"stage {name}: inputs changed, results cleared")
            continue

        kept += stage_files(results, prefix)
        print(f"stage {name}: inputs unchanged, results kept")
    touch_in_order(kept)


if __name__ == "__main__":
    main()
