#!/usr/bin/env python3
# SPEF cut off in the middle of its nets

import sys


def main():
    if len(sys.argv) != 3:
        print("usage: truncated_spef.py SPEF OUT", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    with open(source) as spef:
        lines = spef.readlines()

    # Keep the header and the first half of the nets
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    if len(starts) < 2:
        print(f"truncated_spef: {source} has fewer than two nets", file=sys.stderr)
        return 1
    kept = len(starts) // 2
    with open(target, "w") as spef:
        spef.writelines(lines[:starts[kept]])
    print(f"truncated_spef: kept {kept} of {len(starts)} nets of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
