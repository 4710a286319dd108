#!/usr/bin/env python3
"""Bad input for the cluster's unchanged-database check: a copy of a DEF with
the first placed component moved one site (54 nm) to the east.
Usage: def_component_moved.py IN.def OUT.def"""
import re
import sys

source, target = sys.argv[1:3]
moved = None
with open(source) as text, open(target, "w") as out:
    components = False
    for line in text:
        if line.startswith("COMPONENTS "):
            components = True
        elif line.startswith("END COMPONENTS"):
            components = False
        if components and moved is None:
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x = int(match.group(2)) + 54
                line = line[:match.start(2)] + str(x) + line[match.end(2):]
                moved = line.split()[1] if line.lstrip().startswith("-") else line.strip()
        out.write(line)
if moved is None:
    sys.exit(f"no placed component in {source}")
print(f"moved {moved} by 54 nm")
