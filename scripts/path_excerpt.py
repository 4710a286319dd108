#!/usr/bin/env python3
# Worst paths of a level at route

import argparse
import pathlib
import re
import sys


def say(text):
    print(f"path_excerpt: {text}", file=sys.stderr, flush=True)


def paths(report):
    """(slack ns, endpoint, startpoint) of each path in a timing report."""
    found, start, end = [], None, None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif (match := re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)):
            if start is None or end is None:
                raise ValueError(f"a slack without its path in {report}")
            found.append((float(match[1]), end, start))
            start, end = None, None
    if not found:
        raise ValueError(f"no path in {report}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, type=pathlib.Path, help="the flow's 11_finish summary")
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="the sign-off run's timing folder")
    parser.add_argument("--run", required=True, help="the sign-off run and commit, as the header names them")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    # Flow figures and sign-off paths
    lines = [f"Routed timing of {arguments.level}: the flow's 11_finish summary and the worst paths of {arguments.run}",
             "(written by scripts/path_excerpt.py)", "", "Flow, its own extraction:"]
    lines += [line for line in arguments.summary.read_text().splitlines() if re.match(r"^(SS|FF): setup wns", line)]
    if len(lines) != 6:
        raise ValueError(f"no SS and FF summary lines in {arguments.summary}")
    for mode in ("func", "shift"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = arguments.timing / mode / corner / f"{check}.rpt"
            lines += ["", f"Sign-off, worst {check} in {mode} at {corner} (slack in ns, endpoint, startpoint):"]
            lines += [f"  {slack:.4f} {end} {start}" for slack, end, start in sorted(paths(report))[:arguments.count]]
    print("\n".join(lines))
    say(f"{arguments.level}: {len(lines)} lines")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
