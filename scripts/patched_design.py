#!/usr/bin/env python3
"""Design file of patched copies"""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Write a design file from release 2.1's, with the RTL, model and "
                                 "bench taken from patched copies.")
parser.add_argument("design", help="release 2.1's design file")
parser.add_argument("sources", help="folder of the patched copies, relative to the project")
parser.add_argument("--plusargs", help="file of the bench runs to change or add, one a line")
parser.add_argument("--frozen-rtl", action="store_true",
                    help="keep release 2.1's RTL, so that the patched bench runs on the unmended design")
parser.add_argument("--changed-runs", action="store_true",
                    help="keep only the bench runs that the plusargs file changes or adds")
parser.add_argument("--out", required=True)
options = parser.parse_args()

name = "patched_design"
design = json.load(open(options.design))
copies = options.sources.rstrip("/")


def patched(path):
    # Point at a copy, which must exist, since a stale name would test release 2.1's file
    copy = f"{copies}/{path}"
    try:
        open(copy).close()
    except OSError:
        sys.exit(f"{name}: no patched copy {copy}")
    return copy


# Take the bench and the model from the copies, and the RTL too unless it stays frozen
if not options.frozen_rtl:
    design["files"] = [patched(path) for path in design["files"]]
design["model"] = patched(design["model"])
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
bench["inc"] = [f"{copies}/{path}" for path in bench.get("inc") or []]

# Change and add runs: "OLD => NEW" takes the place of a run of release 2.1, and a line
# without an arrow adds a run after them
if options.plusargs:
    lines = [line.strip() for line in open(options.plusargs) if line.strip() and not line.startswith("#")]
    if not lines:
        sys.exit(f"{name}: {options.plusargs} lists no run")
    runs = list(bench["plusargs"])
    changed = []
    for line in lines:
        if "=>" in line:
            old, new = (part.strip() for part in line.split("=>", 1))
            if old not in runs:
                sys.exit(f"{name}: no run '{old}' to change")
            runs[runs.index(old)] = new
        else:
            new = line
            runs.append(new)
        changed.append(new)
    if len(set(runs)) != len(runs):
        sys.exit(f"{name}: a run is listed twice")
    if options.changed_runs:
        runs = [run for run in runs if run in changed]
    bench["plusargs"] = runs
    print(f"{name}: {len(changed)} runs changed or added, {len(runs)} in all")
elif options.changed_runs:
    sys.exit(f"{name}: --changed-runs needs --plusargs")

with open(options.out, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
rtl = "release 2.1's RTL" if options.frozen_rtl else "the RTL"
print(f"{name}: wrote {options.out} from {options.design}, with {rtl} and the copies in {copies}")
