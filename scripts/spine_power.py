#!/usr/bin/env python3
"""Spine power by group from the sign-off's per-instance power"""
import argparse
import collections
import json
import re
import sys

BUFFER_CLASSES = [
    ("hold buffers", r"hold\d"),
    ("port buffers", r"(input|output)\d"),
    ("repair buffers", r"(rebuffer|load_slew|max_length|split|wire)\d"),
]


def fail(text):
    print(f"spine_power: FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("cluster_run", help="the cluster's sign-off folder")
parser.add_argument("--block", default="ser_engine")
args = parser.parse_args()

# Read the run's figures and its per-instance power
try:
    figures = json.load(open(f"{args.cluster_run}/report.json"))["figures"]
    rows = open(f"{args.cluster_run}/power/instances.tsv").read().splitlines()
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the run in {args.cluster_run}: {error}")
if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("unexpected header in power/instances.tsv")

# Sum the spine's instances by group
groups = collections.Counter()
classes = collections.Counter()
for row in rows[1:]:
    fields = row.split("\t")
    if len(fields) != 6:
        fail(f"unparsed line: {row}")
    name, cell = fields[0], fields[1]
    watts = float(fields[5])
    if cell == args.block:
        continue
    if re.match(r"(clkbuf_|clock_)", name) or cell.startswith("ICG"):
        group = "clock"
    elif re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        group = "sequential"
    else:
        group = "combinational"
    groups[group] += watts * 1e3
    if group == "combinational":
        kind = next((label for label, pattern in BUFFER_CLASSES if re.match(pattern, name)), "logic")
        classes[kind] += watts * 1e3

# Report against the run's own figures
spine = sum(groups.values())
print(f"spine_power: cluster {figures['power_mw']:.2f} mW, engines {figures['macro_power_mw']:.2f} mW, "
      f"spine {figures['power_mw'] - figures['macro_power_mw']:.2f} mW by the run's figures")
for group in ("clock", "sequential", "combinational"):
    print(f"spine_power: {group:14s} {groups[group]:7.2f} mW (run's {group} figure {figures[group + '_power_mw']:.2f} mW)")
for kind in [label for label, _ in BUFFER_CLASSES] + ["logic"]:
    print(f"spine_power:   {kind:16s} {classes[kind]:7.2f} mW")
print(f"spine_power: spine {spine:.2f} mW from the instances")
