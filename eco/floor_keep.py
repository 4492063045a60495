#!/usr/bin/env python3
# ======================================================================
# floor_keep.py : Keep or clear the ECO's stages by input content
# ======================================================================
"""Clears a stage of the floor variant whose inputs' content changed.

    floor_keep.py RESULTS_DIR STAGE SOURCE_COPY

Each stage's digest covers its own inputs and the digest of the stage
before it, the first one release 1.0's final ECO database. A stage whose
digest differs from the one saved loses its results and every later
stage's, and make then builds them again.
"""

import glob
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from stage_keep import digest, logs_of  # noqa: E402

STAGES = [
    ("synth",  ["1_", "clock_period.txt"], ["flow/config.mk", "flow/synth_memories.tcl",
                                            "constraints/bbrx_func.sdc", "eco/floor.patch",
                                            "eco/rotation_check.patch"]),
    ("splice", ["6_0_floor_", "floor_cones.json"], ["eco/floor_cones.py", "eco/floor_changed.txt",
                                                    "eco/floor_splice.tcl"]),
    ("eco",    ["6_0_eco_", "eco_round_", "6_1_", "6_final", "6_report"],
                ["eco/floor_rounds.sh", "flow/eco_analysis.tcl", "flow/eco.tcl"]),
]


def clear(results, prefixes):
    removed = 0
    for folder in (results, logs_of(results)):
        for prefix in prefixes:
            for path in glob.glob(os.path.join(folder, prefix + "*")):
                if os.path.isdir(path):
                    shutil.rmtree(path)
                else:
                    os.remove(path)
                removed += 1
    return removed


def main():
    results, last, source = sys.argv[1:4]
    os.makedirs(results, exist_ok=True)
    # The release database that the ECO starts from, by its own digest.
    release = os.path.join(os.path.dirname(results), "eco", ".digest_eco")
    previous = open(release).read().strip() if os.path.exists(release) else ""
    names = [name for name, _, _ in STAGES]
    clearing = False
    for name, prefixes, inputs in STAGES[:names.index(last) + 1]:
        paths = list(inputs)
        if name == "synth":
            paths += sorted(glob.glob(os.path.join(source, "rtl", "*.sv")))
        current = digest(previous, paths, "floor")
        previous = current
        stamp = os.path.join(results, f".digest_floor_{name}")
        saved = open(stamp).read().strip() if os.path.exists(stamp) else None
        if clearing or saved != current:
            clearing = True
            removed = clear(results, prefixes)
            with open(stamp, "w") as handle:
                handle.write(current + "\n")
            print(f"stage floor {name}: {'inputs changed, results cleared' if removed else 'to be built'}")
        else:
            print(f"stage floor {name}: inputs unchanged, results kept")


if __name__ == "__main__":
    main()
