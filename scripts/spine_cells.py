#!/usr/bin/env python3
"""Spine cell count of the routed cluster"""
import argparse
import collections
import re
import sys

CLASSES = [
    ("hold buffers", r"hold\d"),
    ("input port buffers", r"input\d"),
    ("output port buffers", r"output\d"),
    ("clock tree", r"(clkbuf_|clock_)"),
    ("repair buffers", r"(rebuffer|load_slew|max_length|split|wire)\d"),
    ("rebuilt logic", r"remap\d"),
]


def fail(text):
    print(f"spine_cells: FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=int, required=True)
parser.add_argument("--block", default="ser_engine")
args = parser.parse_args()

# Read the components
print(f"spine_cells: reading {args.def_file}")
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail(f"no COMPONENTS section in {args.def_file}")
declared = int(section.group(1))
entries = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
if len(entries) != declared:
    fail(f"{len(entries)} components read where the section declares {declared}")

# Count by class
counts = collections.Counter()
for name, master in entries:
    name = name.lstrip("\\")
    if master.startswith("TAPCELL"):
        kind = "taps"
    elif master.startswith("FILLER"):
        kind = "fill"
    elif master == args.block:
        kind = "blocks"
    else:
        kind = next((label for label, pattern in CLASSES if re.match(pattern, name)), "synthesized logic, other")
    counts[kind] += 1
if counts["blocks"] != 4:
    fail(f"{counts['blocks']} instances of {args.block}, where the cluster has four")

spine = sum(count for kind, count in counts.items() if kind not in ("taps", "fill", "blocks"))
for kind in [label for label, _ in CLASSES] + ["synthesized logic, other", "taps", "fill", "blocks"]:
    print(f"spine_cells: {kind:22s} {counts[kind]:7d}")
verdict = "PASS" if spine <= args.limit else "FAIL"
print(f"spine_cells: {verdict} {spine} placed cells in the spine besides taps, limit {args.limit}")
sys.exit(0 if verdict == "PASS" else 1)
