#!/usr/bin/env python3
# Parallel runs over the engines or the spine

import argparse
import bisect
import os
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINE_LEF = "build/ser_engine/views/ser_engine.lef"
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
BUS_PORTS = ("ing_", "egr_")
TRACE_LIMIT = 64
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SUPPLY_USES = {"POWER", "GROUND"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

started = time.monotonic()


class InputError(Exception):
    pass


def progress(text):
    print(f"parallel_runs: {text} ({time.monotonic() - started:.1f} s)", file=sys.stderr, flush=True)


def open_input(path, what):
    if not os.path.isfile(path):
        raise InputError(f"missing {what} {path}")
    return open(path)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: expected a number, found '{text}'") from None


# Read the engine's size
def macro_size(path, master):
    inside = False
    with open_input(path, "engine LEF") as lef:
        for index, line in enumerate(lef, 1):
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{index}: cannot parse SIZE line")
                return number(words[1], f"{path}:{index}"), number(words[3], f"{path}:{index}")
            elif inside and words[:2] == ["END", master]:
                break
    raise InputError(f"{path} has no SIZE for macro {master}")


# Read the layer's pitch and direction
def layer_rules(path, layer):
    inside = False
    rules = {}
    with open_input(path, "tech LEF") as lef:
        for index, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if words[:2] == ["LAYER", layer]:
                inside = True
            elif inside and words[:1] == ["END"]:
                break
            elif inside and words[:1] in (["PITCH"], ["WIDTH"], ["DIRECTION"]) and len(words) >= 2:
                rules.setdefault(words[0], words[1])
    if "PITCH" not in rules or "DIRECTION" not in rules:
        raise InputError(f"{path} gives no PITCH and DIRECTION for layer {layer}")
    if rules["DIRECTION"] not in ("VERTICAL", "HORIZONTAL"):
        raise InputError(f"{path}: layer {layer} has direction {rules['DIRECTION']}")
    return number(rules["PITCH"], path), number(rules.get("WIDTH", "0"), path), rules["DIRECTION"]


# Split DEF statements
# Keeps the line of every token, so that an error can name it.
def statements(lines, path):
    tokens = []
    for index, line in lines:
        for word in line.split():
            tokens.append((word, index))
            if word == ";":
                yield tokens
                tokens = []
    if tokens:
        raise InputError(f"{path}:{tokens[0][1]}: statement not ended by ';' before the end of its section")


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.row_heights = set()
        self.row_bottoms = []
        self.engines = []
        self.nets_declared = None
        self.nets_seen = 0
        self.supply_nets = 0
        self.segments = []
        self.uses = {}
        self.connections = {}
        self.instance_pins = {}


def section_lines(lines, path, name):
    for index, line in lines:
        if line.split()[:2] == ["END", name]:
            return
        yield index, line
    raise InputError(f"{path}: section {name} has no END {name} line, the file may be cut off")


# Read placements of the engines
def read_components(lines, path, layout, master):
    for tokens in statements(section_lines(lines, path, "COMPONENTS"), path):
        words = [word for word, _ in tokens]
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}:{tokens[0][1]}: cannot parse component '{' '.join(words[:6])}'")
        if words[2] != master:
            continue
        placement = next((at for at, word in enumerate(words) if word in ("FIXED", "PLACED", "COVER")), None)
        if placement is None or words[placement + 1] != "(" or words[placement + 4] != ")" \
                or words[placement + 5] not in ORIENTATIONS:
            raise InputError(f"{path}:{tokens[0][1]}: engine {words[1]} has no placement that can be read")
        where = f"{path}:{tokens[0][1]}"
        x = number(words[placement + 2], where)
        y = number(words[placement + 3], where)
        layout.engines.append((words[1], x, y, words[placement + 5]))


# Parse one net
# Returns the net's name, its USE and its wires on the layer as
# (x1, y1, x2, y2) in DEF units.
def parse_net(tokens, path, layer):
    words = [word for word, _ in tokens]

    def fail(at, text):
        raise InputError(f"{path}:{tokens[min(at, len(tokens) - 1)][1]}: {text}")

    if len(words) < 3 or words[0] != "-":
        fail(0, f"cannot parse net statement '{' '.join(words[:6])}'")
    name = words[1]
    use = "SIGNAL"
    wires = []
    connections = []
    at = 2
    while at < len(words) and words[at] != "+" and words[at] != ";":
        if words[at] != "(":
            fail(at, f"net {name}: unexpected '{words[at]}' among its connections")
        end = at + 1
        while end < len(words) and words[end] != ")":
            end += 1
        if end >= len(words) or end - at < 3:
            fail(at, f"net {name}: cannot parse connection")
        connections.append((words[at + 1], words[at + 2]))
        at = end + 1

    while at < len(words) and words[at] != ";":
        if words[at] != "+":
            fail(at, f"net {name}: unexpected '{words[at]}'")
        keyword = words[at + 1] if at + 1 < len(words) else ";"
        at += 2
        if keyword == "USE":
            use = words[at]
            at += 1
        elif keyword in ROUTE_KEYWORDS:
            at = parse_wiring(words, at, name, layer, wires, fail)
        else:
            while at < len(words) and words[at] not in ("+", ";"):
                at += 1
    return name, use, wires, connections


# Parse the wiring of a net
# Every NEW starts a wire on a named layer. A via in the middle of a wire
# would move it to another layer that only the via's definition tells, so such
# a wire is refused rather than guessed (the router writes one via per NEW).
def parse_wiring(words, at, name, layer, wires, fail):
    count = len(words)
    while True:
        if at >= count:
            fail(count - 1, f"net {name}: wiring runs past the end of the net")
        wire_layer = words[at]
        at += 1
        points = []
        via_seen = False
        while at < count and words[at] not in ("NEW", "+", ";"):
            word = words[at]
            if word == "TAPER":
                at += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                at += 2
            elif word == "RECT":
                if at + 6 >= count or words[at + 1] != "(" or words[at + 6] != ")":
                    fail(at, f"net {name}: cannot parse RECT")
                at += 7
            elif word == "VIRTUAL":
                if at + 4 >= count or words[at + 1] != "(" or words[at + 4] != ")":
                    fail(at, f"net {name}: cannot parse VIRTUAL point")
                at += 5
                points = []
            elif word == "(":
                end = at + 1
                while end < count and words[end] != ")":
                    end += 1
                values = words[at + 1:end]
                if end >= count or len(values) not in (2, 3):
                    fail(at, f"net {name}: cannot parse point ( {' '.join(values)} )")
                if via_seen:
                    fail(at, f"net {name}: wire continues after a via, its layer is unknown")
                x, y = values[0], values[1]
                if points:
                    x = points[-1][0] if x == "*" else x
                    y = points[-1][1] if y == "*" else y
                elif "*" in (x, y):
                    fail(at, f"net {name}: first point of a wire uses '*'")
                try:
                    point = (int(x), int(y))
                except ValueError:
                    fail(at, f"net {name}: cannot parse point ( {' '.join(values)} )")
                if points and wire_layer == layer:
                    wires.append((*points[-1], *point))
                points.append(point)
                at = end + 1
            elif word[0].isalpha() or word[0] == "_":
                if not points:
                    fail(at, f"net {name}: via {word} before any point")
                via_seen = True
                at += 1
                if at < count and words[at] in ORIENTATIONS:
                    at += 1
            else:
                fail(at, f"net {name}: cannot parse '{word}' in its wiring")
        if at >= count or words[at] != "NEW":
            return at
        at += 1


# Read the nets
def read_nets(lines, path, layout, layer, declared):
    layout.nets_declared = declared
    step = max(declared // 10, 1)
    for tokens in statements(section_lines(lines, path, "NETS"), path):
        name, use, wires, connections = parse_net(tokens, path, layer)
        layout.nets_seen += 1
        if layout.nets_seen % step == 0:
            progress(f"{layout.nets_seen} of {declared} nets read")
        if use in SUPPLY_USES:
            layout.supply_nets += 1
            continue
        layout.uses[name] = use
        layout.connections[name] = connections
        for instance, pin in connections:
            if instance != "PIN":
                layout.instance_pins.setdefault(instance, {})[pin] = name
        for wire in wires:
            layout.segments.append((name, *wire))


def read_def(path, master, layer):
    layout = Layout()
    sections = set()
    with open_input(path, "DEF") as handle:
        lines = enumerate(handle, 1)
        for index, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) >= 4:
                layout.units = number(words[3], f"{path}:{index}")
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(values) < 4:
                    raise InputError(f"{path}:{index}: cannot parse DIEAREA")
                layout.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "ROW":
                if len(words) < 6 or not words[4].lstrip("-").isdigit():
                    raise InputError(f"{path}:{index}: cannot parse ROW")
                layout.row_bottoms.append(int(words[4]))
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                progress(f"reading COMPONENTS at line {index}")
                read_components(lines, path, layout, master)
            elif words[0] == "NETS":
                sections.add("NETS")
                if len(words) < 2 or not words[1].isdigit():
                    raise InputError(f"{path}:{index}: cannot parse NETS header")
                progress(f"reading {words[1]} NETS at line {index}")
                read_nets(lines, path, layout, layer, int(words[1]))
            elif words[0] in ("SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
                              "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS"):
                for _ in section_lines(lines, path, words[0]):
                    pass
    if layout.units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")
    if "COMPONENTS" not in sections or not layout.engines:
        raise InputError(f"{path} places no instance of {master}")
    if "NETS" not in sections:
        raise InputError(f"{path} has no NETS section")
    if layout.nets_seen == 0:
        raise InputError(f"{path}: the NETS section is empty")
    if layout.nets_seen != layout.nets_declared:
        raise InputError(f"{path}: NETS declares {layout.nets_declared} nets, {layout.nets_seen} found")
    return layout


# Engine footprints in DEF units
def footprints(layout, width, height):
    boxes = []
    for name, x, y, orientation in layout.engines:
        span_x, span_y = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x, y, x + round(span_x * layout.units), y + round(span_y * layout.units)))
    return boxes


# Find the core's height from its rows
def core_span(layout, path):
    bottoms = sorted(set(layout.row_bottoms))
    if len(bottoms) < 2:
        raise InputError(f"{path} has fewer than two rows, the core's height is unknown")
    height = min(upper - lower for lower, upper in zip(bottoms, bottoms[1:]))
    return bottoms[0], bottoms[-1] + height


# Find the spine between the engines
# Engines left of the die's centre form the west column. The spine runs from
# the west column's east edge to the east column's west edge.
def spine_box(layout, boxes, path):
    if layout.die is None:
        raise InputError(f"{path} has no DIEAREA")
    middle = (layout.die[0] + layout.die[2]) / 2
    west = [box for box in boxes if (box[1] + box[3]) / 2 < middle]
    east = [box for box in boxes if (box[1] + box[3]) / 2 >= middle]
    if not west or not east:
        raise InputError(f"{path}: engines are not placed on both sides of the die's centre")
    left = max(box[3] for box in west)
    right = min(box[1] for box in east)
    if right <= left:
        raise InputError(f"{path}: the west and east engines overlap, no spine between them")
    bottom, top = core_span(layout, path)
    return ("spine", left, bottom, right, top)


# Trace a net through buffers
# Follows cells whose only pins are A and Y (port, hold, slew and rebuffer
# buffers, and inverters) back to the driver and forward to the loads, and
# returns the ports and engine pins found with the fewest buffers to each.
# A buffer tree can fan out widely, so the walk stops after TRACE_LIMIT nets.
def trace(layout, net, engines):
    reached = {}
    seen = {net}
    frontier = [(net, 0, "both")]
    while frontier and len(seen) < TRACE_LIMIT:
        current, hops, way = frontier.pop(0)
        for instance, pin in layout.connections.get(current, ()):
            if instance == "PIN":
                reached.setdefault(pin, hops)
                continue
            if instance in engines:
                reached.setdefault(f"{instance}/{pin}", hops)
                continue
            pins = layout.instance_pins.get(instance, {})
            if set(pins) != {"A", "Y"}:
                continue
            if pin == "Y" and way in ("both", "back"):
                step, direction = pins["A"], "back"
            elif pin == "A" and way in ("both", "forward"):
                step, direction = pins["Y"], "forward"
            else:
                continue
            if step not in seen:
                seen.add(step)
                frontier.append((step, hops + 1, direction))
    return reached, bool(frontier)


# Classify a net by the bus it belongs to
def bus_of(reached):
    buses = sorted({"ingress" if name.startswith("ing_") else "egress"
                    for name in reached if name.startswith(BUS_PORTS)})
    if not buses:
        return "-", None
    hops = min(count for name, count in reached.items() if name.startswith(BUS_PORTS))
    return "+".join(buses), hops


# Clip wires to the region
# Returns tracks {position: [(low, high, net)]} along the preferred direction,
# merged per net, and the length of every net in the region.
def clip(layout, boxes, vertical):
    spans = {}
    lengths = {}
    wrong_way = {}
    for net, x1, y1, x2, y2 in layout.segments:
        if not vertical:
            x1, y1, x2, y2 = y1, x1, y2, x2
        if x1 != x2 and y1 != y2:
            raise InputError(f"net {net}: diagonal wire ({x1} {y1}) ({x2} {y2})")
        for _, left, bottom, right, top in (b if vertical else (b[0], b[2], b[1], b[4], b[3]) for b in boxes):
            if x1 == x2:
                low, high = max(min(y1, y2), bottom), min(max(y1, y2), top)
                if left <= x1 <= right and high > low:
                    spans.setdefault((x1, net), []).append((low, high))
            else:
                low, high = max(min(x1, x2), left), min(max(x1, x2), right)
                if bottom <= y1 <= top and high > low:
                    wrong_way[net] = wrong_way.get(net, 0) + high - low
                    lengths[net] = lengths.get(net, 0) + high - low

    tracks = {}
    for (position, net), pieces in spans.items():
        pieces.sort()
        merged = [list(pieces[0])]
        for low, high in pieces[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            tracks.setdefault(position, []).append((low, high, net))
            lengths[net] = lengths.get(net, 0) + high - low
    for runs in tracks.values():
        runs.sort()
    return tracks, lengths, wrong_way


# Pair each wire with its nearest neighbour
# Looks right from every wire, track by track out to the window, and gives
# each stretch of the wire to the first wire found beside it. A nearer wire
# shields the farther ones, and looking one way only counts every pair once.
def neighbours(tracks, pitch, window):
    positions = sorted(tracks)
    pairs = {}
    for index, position in enumerate(positions):
        farthest = position + window * pitch + pitch // 2
        beside = []
        for other in positions[index + 1:]:
            if other > farthest:
                break
            beside.append(other)
        if not beside:
            continue
        for low, high, net in tracks[position]:
            open_pieces = [(low, high)]
            for other in beside:
                runs = tracks[other]
                starts = [run[0] for run in runs]
                remaining = []
                for piece_low, piece_high in open_pieces:
                    cursor = piece_low
                    start = max(bisect.bisect_right(starts, piece_low) - 1, 0)
                    for run_low, run_high, run_net in runs[start:]:
                        if run_low >= piece_high:
                            break
                        overlap_low, overlap_high = max(run_low, piece_low), min(run_high, piece_high)
                        if overlap_high <= overlap_low:
                            continue
                        if run_net != net:
                            key = tuple(sorted((net, run_net)))
                            entry = pairs.setdefault(key, {"length": 0, "spacings": {}})
                            entry["length"] += overlap_high - overlap_low
                            spacing = other - position
                            entry["spacings"][spacing] = entry["spacings"].get(spacing, 0) + overlap_high - overlap_low
                        if overlap_low > cursor:
                            remaining.append((cursor, overlap_low))
                        cursor = max(cursor, overlap_high)
                    if cursor < piece_high:
                        remaining.append((cursor, piece_high))
                open_pieces = remaining
                if not open_pieces:
                    break
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Longest parallel runs of signal wires over the engines or the spine")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--engine-lef", default=None,
                        help=f"engine abstract (default {ENGINE_LEF} in the project)")
    parser.add_argument("--tech-lef", default=None,
                        help=f"technology LEF (default $FLOW_HOME/{TECH_LEF})")
    parser.add_argument("--master", default="ser_engine")
    parser.add_argument("--region", choices=("engines", "spine"), default="engines",
                        help="the engines' footprints, or the spine between the west and east engines "
                             "over the core's height")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pairs", type=int, default=20)
    parser.add_argument("--nets", type=int, default=20)
    parser.add_argument("--tracks", type=int, default=1,
                        help="how many tracks away a neighbour may stand (default 1, the adjacent track)")
    parser.add_argument("--net-list", help="write the nets of the listed pairs to this file")
    options = parser.parse_args()

    try:
        engine_lef = options.engine_lef or os.path.join(PROJECT, ENGINE_LEF)
        tech_lef = options.tech_lef
        if tech_lef is None:
            if not os.environ.get("FLOW_HOME"):
                raise InputError("FLOW_HOME is not set and no --tech-lef is given")
            tech_lef = os.path.join(os.environ["FLOW_HOME"], TECH_LEF)
        width, height = macro_size(engine_lef, options.master)
        pitch_um, wire_width, direction = layer_rules(tech_lef, options.layer)
        progress(f"{options.master} is {width:.3f} x {height:.3f} um, {options.layer} pitch {pitch_um} um {direction.lower()}")
        layout = read_def(options.def_file, options.master, options.layer)
    except InputError as error:
        print(f"parallel_runs: FAIL {error}", file=sys.stderr)
        return 1

    units = layout.units
    pitch = round(pitch_um * units)
    boxes = footprints(layout, width, height)
    place = "over the engines" if options.region == "engines" else "in the spine"
    progress(f"{layout.nets_seen} nets read, {len(layout.segments)} {options.layer} wires, {len(boxes)} engines")
    try:
        region = boxes if options.region == "engines" else [spine_box(layout, boxes, options.def_file)]
        tracks, lengths, wrong_way = clip(layout, region, direction == "VERTICAL")
    except InputError as error:
        print(f"parallel_runs: FAIL {options.def_file}: {error}", file=sys.stderr)
        return 1
    off_grid = sum(1 for position in tracks if (position - min(tracks)) % pitch) if tracks else 0

    # Split off clock nets
    clocks = {net: length for net, length in lengths.items() if layout.uses.get(net) == "CLOCK"}
    signal_tracks = {}
    for position, runs in tracks.items():
        kept = [run for run in runs if run[2] not in clocks]
        if kept:
            signal_tracks[position] = kept
    progress(f"{len(lengths)} nets {place} on {options.layer}, pairing neighbours")
    pairs = neighbours(signal_tracks, pitch, options.tracks)
    progress(f"{len(pairs)} pairs of neighbours found")

    # Report
    def um(value):
        return value / units

    print(f"Parallel {options.layer} runs {place} of {options.def_file}")
    print()
    print(f"Engines ({options.master}, {width:.3f} x {height:.3f} um)")
    for name, left, bottom, right, top in boxes:
        print(f"  {name:12s} ({um(left):.3f} {um(bottom):.3f}) ({um(right):.3f} {um(top):.3f})")
    if options.region == "spine":
        _, left, bottom, right, top = region[0]
        print(f"Spine: ({um(left):.3f} {um(bottom):.3f}) ({um(right):.3f} {um(top):.3f}), "
              f"{um(right - left):.3f} um wide over the core's height")
    print(f"{options.layer}: pitch {pitch_um:.3f} um, width {wire_width:.3f} um, {direction.lower()}, "
          f"neighbours up to {options.tracks} track(s) away")
    if off_grid:
        print(f"Note: {off_grid} {options.layer} wire positions {place} are off the pitch grid")
    print()

    ranked = sorted(pairs.items(), key=lambda item: (-item[1]["length"], item[0]))
    print(f"Longest parallel runs (top {options.pairs} of {len(pairs)} pairs)")
    print(f"{'rank':>4}  {'length_um':>9}  {'spacing_um':>10}  {'net_a':40s}  net_b")
    for rank, ((net_a, net_b), entry) in enumerate(ranked[:options.pairs], 1):
        spacings = "/".join(f"{um(value):.3f}" for value in sorted(entry["spacings"]))
        print(f"{rank:>4}  {um(entry['length']):>9.3f}  {spacings:>10}  {net_a:40s}  {net_b}")
    print()

    # Trace the nets of the top pairs
    engines = {name for name, *_ in layout.engines}
    listed = []
    for (net_a, net_b), _ in ranked[:options.pairs]:
        for net in (net_a, net_b):
            if net not in listed:
                listed.append(net)
    print(f"Nets of the top {min(options.pairs, len(ranked))} pairs, with the bus and the ports and engine pins they serve")
    print("A net belongs to the ingress (egress) bus when it reaches a port ing_* (egr_*) directly or")
    print("through buffers, that is cells whose only pins are A and Y (input*, output*, hold*,")
    print("load_slew*, rebuffer* and inverters). Serves lists those ports and engine pins, with the")
    print("number of buffers in between in parentheses.")
    print(f"{'net':40s}  {'bus':8s}  {'hops':>4}  serves")
    for net in listed:
        reached, cut = trace(layout, net, engines)
        bus, hops = bus_of(reached)
        served = ", ".join(f"{name} ({count})"
                           for name, count in sorted(reached.items(), key=lambda item: (item[1], item[0])))
        if cut:
            served += f" (walk stopped at {TRACE_LIMIT} nets)"
        print(f"{net:40s}  {bus:8s}  {'-' if hops is None else hops:>4}  {served or 'logic only'}")
    print()

    signals = {net: length for net, length in lengths.items() if net not in clocks}
    print(f"Longest nets {place} on {options.layer} (top {options.nets} of {len(signals)})")
    print(f"{'rank':>4}  {'length_um':>9}  {'wrong_way_um':>12}  net")
    longest = sorted(signals.items(), key=lambda item: (-item[1], item[0]))
    for rank, (net, length) in enumerate(longest[:options.nets], 1):
        print(f"{rank:>4}  {um(length):>9.3f}  {um(wrong_way.get(net, 0)):>12.3f}  {net}")
    print()

    if clocks:
        print(f"Clock nets {place} on {options.layer} (left out of the pairs)")
        for net, length in sorted(clocks.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {um(length):9.3f}  {net}")
    else:
        print(f"Clock nets {place} on {options.layer}: none")
    print()

    # Count the bus nets in the region
    membership = {net: bus_of(trace(layout, net, engines)[0])[0] for net in signals}
    buses = {}
    for net, length in signals.items():
        if membership[net] != "-":
            count, total = buses.get(membership[net], (0, 0))
            buses[membership[net]] = (count + 1, total + length)
    print(f"Bus nets {place} on {options.layer} (rule as above)")
    for bus in ("ingress", "egress", "egress+ingress"):
        count, total = buses.get(bus, (0, 0))
        if bus != "egress+ingress" or count:
            print(f"  {bus:14s} {count:5d} nets  {um(total):10.3f} um")
    for wanted, text in ((2, "both nets"), (1, "one net")):
        found = next(((rank, key, entry) for rank, (key, entry) in enumerate(ranked, 1)
                      if sum(membership.get(net, "-") != "-" for net in key) == wanted), None)
        if found:
            rank, (net_a, net_b), entry = found
            print(f"  longest pair with {text} on a bus: rank {rank}, {um(entry['length']):.3f} um, "
                  f"{net_a} ({membership.get(net_a, '-')}) and {net_b} ({membership.get(net_b, '-')})")
    print()

    paired = sum(entry["length"] for entry in pairs.values())
    print(f"Summary: {len(signals)} signal nets {place} on {options.layer}, "
          f"{um(sum(signals.values())):.3f} um of {options.layer} there, "
          f"{um(paired):.3f} um of it beside another net, {len(pairs)} pairs, "
          f"{len(clocks)} clock nets, {layout.supply_nets} supply nets in NETS skipped")

    if options.net_list:
        with open(options.net_list, "w") as handle:
            handle.write("".join(f"{net}\n" for net in listed))
        progress(f"wrote {len(listed)} nets to {options.net_list}")
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
