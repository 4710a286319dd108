#!/usr/bin/env python3
# Routed DEF cut off inside its nets

import sys


def main():
    if len(sys.argv) != 3:
        print("usage: def_nets_cut_off.py DEF OUT", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    # Find the NETS section
    starts = [index for index, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if not starts or not ends or ends[0] - starts[0] < 4:
        print(f"def_nets_cut_off: {source} has no NETS section to cut", file=sys.stderr)
        return 1

    # Stop halfway through a wiring line, as a full disk would
    middle = (starts[0] + ends[0]) // 2
    with open(target, "w") as handle:
        handle.writelines(lines[:middle])
        handle.write(lines[middle][:len(lines[middle]) // 2])
    print(f"def_nets_cut_off: wrote {target}, cut at line {middle + 1} of {len(lines)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
