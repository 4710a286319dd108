#!/usr/bin/env python3
# Cluster DRC markers on the engines' SRAM pins

import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def say(text):
    print(f"nested_sram_markers: {text}", flush=True)


def read_def(path, master):
    """Die size and the placements (name, x, y, orientation) of one master, in um."""
    units, die, places = None, None, []
    component = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CheckError(f"unparsed DIEAREA in {path}: {line.strip()}")
                die = numbers
            elif found := component.match(line):
                name, x, y, orientation = found.groups()
                places.append((name, int(x), int(y), orientation))
            elif line.startswith("NETS"):
                break
    if units is None or die is None:
        raise CheckError(f"no UNITS or DIEAREA in {path}")
    if not places:
        raise CheckError(f"no placed {master} in {path}")
    scale = 1.0 / units
    return ((die[2] - die[0]) * scale, (die[3] - die[1]) * scale), \
        [(name, x * scale, y * scale, orientation) for name, x, y, orientation in places]


def read_lef_pins(path, master):
    """Size of a macro and its pin rectangles by layer, in um."""
    size, pins, layer, inside, in_pin = None, {}, None, False, False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", master]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and in_pin:
                if len(words) < 5:
                    raise CheckError(f"unparsed RECT in {path}: {line.strip()}")
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif words[:2] == ["END", master]:
                break
    if size is None or not pins:
        raise CheckError(f"no macro {master} with pins in {path}")
    return size, pins


def place(box, x, y, orientation, width, height):
    """A box of a cell in the coordinates of its parent."""
    left, bottom, right, top = box
    if orientation == "N":
        return (x + left, y + bottom, x + right, y + top)
    if orientation == "FN":
        return (x + width - right, y + bottom, x + width - left, y + top)
    if orientation == "FS":
        return (x + left, y + height - top, x + right, y + height - bottom)
    if orientation == "S":
        return (x + width - right, y + height - top, x + width - left, y + height - bottom)
    raise CheckError(f"orientation {orientation} is not handled")


def failing_rules(report_path):
    """The DRC rules that the sign-off report fails."""
    with open(report_path) as file:
        report = json.load(file)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise CheckError(f"{report_path} has no drc check")
    # A failing check that the pending list names ends as open.
    if drc.get("status") not in ("pass", "fail", "open"):
        raise CheckError(f"the drc check of {report_path} ended as {drc.get('status')}")
    return sorted(item["name"].split("/", 1)[1] for item in drc.get("items", [])
                  if item["name"].startswith("rule/") and item["status"] == "fail")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the cluster's sign-off report.json")
    parser.add_argument("--violations", required=True, help="the cluster's drc/violations.txt")
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--engine", default="ser_engine")
    parser.add_argument("--sram", default="fakeregfile_128x64")
    arguments = parser.parse_args()

    # Place every SRAM pin shape in the cluster
    _, engines = read_def(arguments.cluster_def, arguments.engine)
    engine_size, srams = read_def(arguments.engine_def, arguments.sram)
    sram_size, pins = read_lef_pins(arguments.sram_lef, arguments.sram)
    say(f"{len(engines)} engines, {len(srams)} SRAMs in each, pins on {', '.join(sorted(pins))}")
    shapes = {}
    for layer, boxes in pins.items():
        for engine, engine_x, engine_y, engine_orientation in engines:
            for sram, sram_x, sram_y, sram_orientation in srams:
                for box in boxes:
                    inner = place(box, sram_x, sram_y, sram_orientation, *sram_size)
                    shapes.setdefault(layer, []).append(
                        (place(inner, engine_x, engine_y, engine_orientation, *engine_size), f"{engine}/{sram}"))

    # Take each marker of a failing rule to a pin of its own layer
    rules = failing_rules(arguments.report)
    if not rules:
        say("the sign-off fails no DRC rule")
        return 0
    say(f"failing rules: {', '.join(rules)}")
    slack = 0.0015
    counts, unexplained = {}, []
    with open(arguments.violations) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise CheckError(f"unparsed line {number} of {arguments.violations}: {line.strip()}")
            rule = words[0]
            if rule not in rules:
                continue
            left, bottom, right, top = (float(value) for value in words[1:])
            layer = rule.split(".", 1)[0]
            owner = next((name for (x0, y0, x1, y1), name in shapes.get(layer, [])
                          if x0 - slack <= left and right <= x1 + slack and y0 - slack <= bottom and top <= y1 + slack), None)
            counts.setdefault(rule, [0, 0])
            if owner is None:
                counts[rule][1] += 1
                unexplained.append(f"{rule} at ({left:.3f}, {bottom:.3f})")
            else:
                counts[rule][0] += 1
    for rule in rules:
        on_pins, elsewhere = counts.get(rule, [0, 0])
        say(f"{rule}: {on_pins} markers on the SRAM pins of their layer, {elsewhere} elsewhere")
        if on_pins + elsewhere == 0:
            unexplained.append(f"{rule} has no marker in {arguments.violations}")
    if unexplained:
        for text in unexplained[:20]:
            say(f"not on an SRAM pin: {text}")
        say(f"FAIL {len(unexplained)} markers of failing rules lie off the SRAM pins")
        return 1
    say("PASS every marker of a failing rule lies on an SRAM pin of its layer inside an engine")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, json.JSONDecodeError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
