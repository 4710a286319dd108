#!/usr/bin/env python3
"""Copy a layout netlist without the named output ports, for the equivalence check."""

import re
import sys


def drop_ports(text, names):
    for name in names:
        text = re.sub(r",\s*%s\)" % name, ")", text, count=1)
        text = re.sub(r"\(\s*%s,\s*" % name, "(", text, count=1)
        text = re.sub(r"\s+%s,\n" % name, "\n", text, count=1)
        text = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s;" % name, r"\1wire\2 %s;" % name, text, count=1, flags=re.M)
        text = re.sub(r"^\s*assign %s(\[\d+\])? = [^;]+;\n" % name, "", text, flags=re.M)
    return text


def main():
    netlist, *names = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()
    result = drop_ports(text, names)
    for name in names:
        if re.search(r"^\s*output(\s+\[[^\]]+\])?\s+%s;" % name, result, re.M):
            sys.exit("port %s is still an output" % name)
    sys.stdout.write(result)


main()
