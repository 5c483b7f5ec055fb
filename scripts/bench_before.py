#!/usr/bin/env python3
"""Bench runs on the unmended RTL"""

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Check that every bench run of a design file failed in a sign-off "
                                 "bench run, each with the message that the expectation file gives for it.")
parser.add_argument("report", help="report.json of the sign-off run")
parser.add_argument("design", help="the design file whose runs were simulated")
parser.add_argument("expected", help="lines 'RUN => PATTERN', a regular expression that the run's log must hold")
options = parser.parse_args()

name = "bench-before"


def fail(text):
    print(f"FAIL {name}: {text}")
    sys.exit(1)


# Read the runs, the expected messages and the sign-off report
runs = json.load(open(options.design))["bench"]["plusargs"]
expected = {}
for line in open(options.expected):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    if "=>" not in line:
        fail(f"{options.expected}: no '=>' in '{line}'")
    run, pattern = (part.strip() for part in line.split("=>", 1))
    expected[run] = re.compile(pattern)
if sorted(expected) != sorted(runs):
    fail(f"{options.expected} lists {sorted(expected)}, but the design file runs {sorted(runs)}")
try:
    report = json.load(open(options.report))
except (OSError, ValueError) as error:
    fail(f"no report: {error}")
bench = report.get("checks", {}).get("bench")
if bench is None:
    fail("the report has no bench check")
items = {item["name"]: item for item in bench.get("items", [])}
logs = os.path.join(os.path.dirname(options.report), "bench")

# Each run must have failed with its expected message
for run in runs:
    item_name = "run/" + run.lstrip("+").replace(" +", ",")
    item = items.get(item_name)
    if item is None:
        fail(f"the report has no item {item_name}")
    print(f"{run}: {item['status']}, {item.get('text', '')}")
    if item["status"] != "fail":
        fail(f"{run} did not fail on the unmended RTL")
    log = os.path.join(logs, "run." + item_name[len("run/"):] + ".log")
    try:
        text = open(log, errors="replace").read()
    except OSError:
        fail(f"no log {log}")
    found = expected[run].search(text)
    if not found:
        fail(f"{run} failed without the message /{expected[run].pattern}/ (see {log})")
    print(f"  {found.group(0)}")
print(f"PASS {name}: all {len(runs)} runs failed on the unmended RTL with their expected messages")
