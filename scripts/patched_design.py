#!/usr/bin/env python3
"""Release 2.2 design file"""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Write release 2.2's design file from release 2.1's, "
                                 "with the RTL, model and bench taken from the patched copies.")
parser.add_argument("design", help="release 2.1's design file")
parser.add_argument("sources", help="folder of the patched copies, relative to the project")
parser.add_argument("--plusargs", help="file of the bench runs that release 2.2 adds, one a line")
parser.add_argument("--out", required=True)
options = parser.parse_args()

design = json.load(open(options.design))
copies = options.sources.rstrip("/")


def patched(path):
    # Point at a copy, which must exist, since a stale name would test release 2.1's file
    copy = f"{copies}/{path}"
    try:
        open(copy).close()
    except OSError:
        sys.exit(f"release22_design: no patched copy {copy}")
    return copy


# Take every RTL, model and bench file from the copies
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
        sys.exit(f"release22_design: {options.plusargs} lists no run")
    runs = list(bench["plusargs"])
    changed = added = 0
    for line in lines:
        if "=>" in line:
            old, new = (part.strip() for part in line.split("=>", 1))
            if old not in runs:
                sys.exit(f"release22_design: no run '{old}' to change")
            runs[runs.index(old)] = new
            changed += 1
        else:
            runs.append(line)
            added += 1
    if len(set(runs)) != len(runs):
        sys.exit("release22_design: a run is listed twice")
    bench["plusargs"] = runs
    print(f"release22_design: {changed} runs changed and {added} added, {len(runs)} in all")

with open(options.out, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
print(f"release22_design: wrote {options.out} from {options.design} and the copies in {copies}")
