#!/usr/bin/env python3
# Stitched netlist with two scan chains crossed

import re
import sys


def flop_names(record, chain):
    with open(record) as lines:
        for line in lines:
            match = re.match(rf"chain {chain} \d+ (.*)$", line.strip())
            if match:
                return [(braced or bare).replace("\\", "") for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", match.group(1))]
    sys.exit(f"no chain {chain} in {record}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_crossed_chains.py NETLIST STITCH_RECORD OUTPUT")
    netlist, record, output = sys.argv[1:]

    # Pick the middle flop of chain 0 and the flop a quarter down chain 1
    first = flop_names(record, 0)
    second = flop_names(record, 1)
    targets = [first[len(first) // 2], second[len(second) // 4]]

    # Find the scan input of each
    with open(netlist) as source:
        text = source.read()
    inputs = []
    for name in targets:
        escaped = re.escape("\\" + name + " ") + "|" + re.escape(name) + r"(?=\s*\()"
        instance = re.search(rf"^\s*\w+\s+(?:{escaped})\s*\(.*?\);", text, re.S | re.M)
        if not instance:
            sys.exit(f"no instance {name} in {netlist}")
        scan_input = re.search(r"\.SI\(([^)]*)\)", instance.group(0))
        inputs.append((instance, scan_input))

    # Swap the two scan input nets
    (first_instance, first_input), (second_instance, second_input) = inputs
    edits = sorted([
        (first_instance.start() + first_input.start(1), first_instance.start() + first_input.end(1), second_input.group(1)),
        (second_instance.start() + second_input.start(1), second_instance.start() + second_input.end(1), first_input.group(1)),
    ], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    with open(output, "w") as target:
        target.write(text)
    print(f"crossed the scan inputs of {targets[0]} (chain 0, flop {len(first) // 2 + 1}) "
          f"and {targets[1]} (chain 1, flop {len(second) // 4 + 1})")


if __name__ == "__main__":
    main()
