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

# Add the new runs after release 2.1's
if options.plusargs:
    added = [line.strip() for line in open(options.plusargs) if line.strip() and not line.startswith("#")]
    if not added:
        sys.exit(f"release22_design: {options.plusargs} lists no run")
    repeated = [run for run in added if run in bench["plusargs"]]
    if repeated:
        sys.exit(f"release22_design: runs already in the design file: {' '.join(repeated)}")
    bench["plusargs"] = bench["plusargs"] + added
    print(f"release22_design: {len(added)} runs added to {len(bench['plusargs']) - len(added)}")

with open(options.out, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
print(f"release22_design: wrote {options.out} from {options.design} and the copies in {copies}")
