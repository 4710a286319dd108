#!/usr/bin/env python3
"""Read the hand-off views back and check that they agree with each other.

The hand-off folder is read as chip integration receives it:
  - MANIFEST: every file it lists is there with its sha256, and no view is
    left out of it;
  - each level's LEF, netlist and (for the engine) Liberty at every corner
    give the same ports;
  - the engine's Liberty views are per corner: every clock-to-output arc of
    the fast view is well under the slow view's, and the typical view lies
    between them;
  - each GDS has one top cell of its level, whose die boundary equals the
    LEF's size, and every cell below it, but the engine and the empty SRAM,
    is the kit's own layout of that cell shape for shape, or a via cell of
    the routed DEF with no shape twice (two GDS files that define one cell
    would double its shapes); the cluster's GDS holds the engine cell four times, two of
    them mirrored, and that cell carries the engine GDS's shapes layer by
    layer, not an empty abstract.

Usage: handoff_readback.py HANDOFF_DIR --kit-gds KIT.gds ... [--lef-engine FILE] [--lib-fast FILE]
The options put another file in place of a view, for the bad-input cases.
Prints one line per check and ends with 'handoff_readback: PASS' (exit 0)
or 'handoff_readback: FAIL ...' (exit 1).
"""

import argparse
import hashlib
import os
import re
import statistics
import sys

CHECK = "handoff_readback"
CORNER_VIEWS = ("slow", "typical", "fast")
BOUNDARY_LAYER = (235, 0)
# The SRAM has no layout in this kit; both levels keep its cell empty.
EMPTY_CELLS = {"fakeregfile_128x64"}
# A fast view above this share of the slow one's clock-to-output was written
# with the slow corner's delays.
FAST_SHARE_LIMIT = 0.8


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"missing or empty view {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder):
    text = read_text(os.path.join(folder, "MANIFEST"))
    lines = text.splitlines()
    head = re.match(r"^commit ([0-9a-f]{40})( with uncommitted changes)?$", lines[0]) if lines else None
    if not head:
        raise CheckError("MANIFEST does not start with the commit it was built from")
    if head.group(2):
        print(f"{CHECK}: note  the views were built from a checkout of {head.group(1)[:12]} with uncommitted changes")
    listed = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)$", line)
        if not match:
            raise CheckError(f"unparsed MANIFEST line: {line}")
        listed[match.group(3)] = (match.group(1), int(match.group(2)))
    for name, (digest, size) in sorted(listed.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise CheckError(f"MANIFEST lists {name}, which is missing")
        if os.path.getsize(path) != size or sha256(path) != digest:
            raise CheckError(f"{name} differs from its MANIFEST entry")
    on_disk = set()
    for root, _, files in os.walk(folder):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), folder)
            if relative not in ("MANIFEST", "README"):
                on_disk.add(relative)
    unlisted = sorted(on_disk - set(listed))
    if unlisted:
        raise CheckError(f"files not in the MANIFEST: {', '.join(unlisted[:5])}")
    print(f"{CHECK}: ok    MANIFEST of {head.group(1)[:12]}: {len(listed)} files, every sha256 and size as listed")


def expand(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def lef_macro(path, macro):
    text = read_text(path)
    block = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path} has no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    pins = set()
    supplies = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", block.group(1), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            pins.add(name)
    if not pins:
        raise CheckError(f"{path}: MACRO {macro} has no signal PIN")
    if supplies != {"VDD", "VSS"}:
        raise CheckError(f"{path}: MACRO {macro} has supply pins {sorted(supplies)}, not VDD and VSS")
    return (float(size.group(1)), float(size.group(2))), pins


def netlist_ports(path, module):
    text = read_text(path)
    block = re.search(rf"^module {re.escape(module)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path} has no module {module}")
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", block.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if not re.match(r"^[A-Za-z_]\w*$", name):
                raise CheckError(f"{path}: unparsed port name '{name}' of {module}")
            ports.update(expand(name, int(msb), int(lsb)) if msb else [name])
    if not ports:
        raise CheckError(f"{path}: module {module} declares no ports")
    return ports


def liberty_view(path, cell):
    text = read_text(path)
    if not re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)', text, re.M):
        raise CheckError(f"{path} has no cell {cell}")
    widths = {}
    for name, msb, lsb in re.findall(
            r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;', text, re.S):
        widths[name] = (int(msb), int(lsb))
    ports = set(re.findall(r'^\s*pin\s*\(\s*"?([A-Za-z_]\w*)"?\s*\)', text, re.M))
    for name, kind in re.findall(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;', text):
        if kind not in widths:
            raise CheckError(f"{path}: bus {name} has an unknown type {kind}")
        ports.update(expand(name, *widths[kind]))
    # Clock-to-output: the first entry of each rising-edge arc's delay tables
    arcs = {}
    for pin, body in re.findall(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)\n    \}', text, re.S):
        for arc in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            if "timing_type : rising_edge" not in arc:
                continue
            for table in re.findall(r'cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(\s*"([^"]*)"', arc):
                value = float(table.split(",")[0])
                arcs[pin] = min(value, arcs.get(pin, value))
    return ports, arcs


def check_level_ports(folder):
    sizes = {}
    for level in ("ser_engine", "ser_cluster"):
        size, lef_pins = lef_macro(folder[f"{level}.lef"], level)
        sizes[level] = size
        ports = netlist_ports(folder[f"{level}.v"], level)
        if lef_pins != ports:
            extra = sorted(lef_pins - ports)[:5]
            missing = sorted(ports - lef_pins)[:5]
            raise CheckError(f"{level}: LEF pins and netlist ports differ (LEF only {extra}, netlist only {missing})")
        print(f"{CHECK}: ok    {level}: LEF {size[0]} x {size[1]} um, VDD and VSS, and {len(ports)} signal pins, "
              "the same as the netlist's ports")
        if level == "ser_engine":
            clock_to_output = {}
            for view in CORNER_VIEWS:
                lib_ports, arcs = liberty_view(folder[f"ser_engine_{view}.lib"], level)
                if lib_ports != ports:
                    extra = sorted(lib_ports - ports)[:5]
                    missing = sorted(ports - lib_ports)[:5]
                    raise CheckError(f"ser_engine_{view}.lib: pins differ from the netlist's ports "
                                     f"(Liberty only {extra}, netlist only {missing})")
                if not arcs:
                    raise CheckError(f"ser_engine_{view}.lib has no clock-to-output arc")
                clock_to_output[view] = arcs
            outputs = set.intersection(*(set(arcs) for arcs in clock_to_output.values()))
            if not outputs:
                raise CheckError("the engine's views share no clock-to-output arc")
            shares = sorted(clock_to_output["fast"][pin] / clock_to_output["slow"][pin] for pin in outputs)
            misordered = [pin for pin in outputs
                          if not clock_to_output["fast"][pin] < clock_to_output["typical"][pin] < clock_to_output["slow"][pin]]
            print(f"{CHECK}: ok    ser_engine Liberty: {len(lib_ports)} pins at each corner, the same as the netlist's")
            medians = {view: statistics.median(arcs[pin] for pin in outputs) for view, arcs in clock_to_output.items()}
            print(f"{CHECK}: info  clock-to-output over {len(outputs)} output pins, median of the smallest entry: "
                  + ", ".join(f"{view} {medians[view]:.1f} ps" for view in CORNER_VIEWS)
                  + f"; fast over slow {shares[0]:.2f} to {shares[-1]:.2f}")
            if shares[-1] > FAST_SHARE_LIMIT or misordered:
                raise CheckError(f"the engine's fast view is not a fast-corner view: fast over slow up to {shares[-1]:.2f} "
                                 f"(limit {FAST_SHARE_LIMIT}), {len(misordered)} pins out of slow-typical-fast order")
            print(f"{CHECK}: ok    ser_engine Liberty: every clock-to-output arc fast < typical < slow")
    return sizes


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = cell.begin_shapes_rec(index)
        shapes = 0
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    return counts


def cell_shapes(layout, cell):
    """Shapes of one cell by layer, as sorted strings, with its child instances."""
    shapes = {}
    for index in layout.layer_indexes():
        texts = sorted(str(shape) for shape in cell.shapes(index).each())
        if texts:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = texts
    return shapes, cell.child_instances()


def kit_cells(paths):
    import klayout.db as db

    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing kit cell layout {path}")
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            cells[cell.name] = cell_shapes(layout, cell)
    if not cells:
        raise CheckError("no kit cell layout read")
    return cells


def other_cells(layout, kit, blocks):
    """Cells below the top that are neither a block nor the kit's own layout."""
    other = []
    checked = 0
    top = layout.top_cell().cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() == top or cell.name in blocks:
            continue
        checked += 1
        if cell.name.startswith("VIA_") and cell.name not in kit:
            # A via of the routed DEF: drawn once, with no shape twice
            shapes, children = cell_shapes(layout, cell)
            if children or any(len(texts) != len(set(texts)) for texts in shapes.values()):
                other.append(f"{cell.name} (a via with a shape twice)")
        elif cell.name not in kit:
            other.append(f"{cell.name} (not a kit cell)")
        elif cell_shapes(layout, cell) != kit[cell.name]:
            other.append(cell.name)
    return other, checked


def die_box(layout, cell, path):
    index = layout.find_layer(*BOUNDARY_LAYER)
    if index is None:
        raise CheckError(f"{path} has no die boundary on {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")
    box = None
    for shape in cell.shapes(index).each():
        box = shape.dbbox() if box is None else box + shape.dbbox()
    if box is None:
        raise CheckError(f"{path}: {cell.name} has no die boundary of its own")
    return box


def check_gds(folder, sizes, kit):
    import klayout.db as db

    layouts = {}
    for level in ("ser_engine", "ser_cluster"):
        path = folder[f"{level}.gds"]
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"missing or empty view {path}")
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            raise CheckError(f"{path}: top cells {tops}, not [{level}]")
        top = layout.top_cell()
        box = die_box(layout, top, path)
        width, height = sizes[level]
        if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
            raise CheckError(f"{path}: die boundary {box} is not the LEF's 0 0 {width} {height}")
        if abs(top.dbbox().width() - width) > 1e-6 or abs(top.dbbox().height() - height) > 1e-6:
            raise CheckError(f"{path}: shapes reach beyond the die ({top.dbbox()})")
        print(f"{CHECK}: ok    {level}.gds: one top cell, die {width} x {height} um as the LEF gives")
        blocks = {"ser_engine": EMPTY_CELLS, "ser_cluster": EMPTY_CELLS | {"ser_engine"}}[level]
        for name in sorted(EMPTY_CELLS & {cell.name for cell in layout.each_cell()}):
            if not layout.cell(name).is_empty():
                raise CheckError(f"{path}: {name} is not empty; the SRAM is a black box with no layout here")
        other, checked = other_cells(layout, kit, blocks)
        if other:
            raise CheckError(f"{path}: {len(other)} cells differ from the kit's layout of them: {', '.join(other[:4])}")
        print(f"{CHECK}: ok    {level}.gds: each of its {checked} cells below the top is the kit's own layout, "
              "shape for shape, or a via of the routed DEF with no shape twice")
        layouts[level] = layout

    cluster = layouts["ser_cluster"]
    engine_cell = cluster.cell("ser_engine")
    if engine_cell is None:
        raise CheckError("the cluster's GDS has no ser_engine cell")
    placements = [inst.dcplx_trans for inst in cluster.top_cell().each_inst() if inst.cell.name == "ser_engine"]
    mirrored = [trans for trans in placements if trans.is_mirror()]
    if len(placements) != 4 or len(mirrored) != 2:
        raise CheckError(f"the cluster's GDS places the engine {len(placements)} times, {len(mirrored)} mirrored; "
                         "four with two mirrored are expected")
    east = sorted(trans.disp.x for trans in mirrored)
    west = sorted(trans.disp.x for trans in placements if not trans.is_mirror())
    if not max(west) < min(east):
        raise CheckError("the mirrored engines do not stand east of the others")
    print(f"{CHECK}: ok    ser_cluster.gds: the engine placed 4 times, mirrored on the east at x = {east[0]:.3f} um")
    inside = layer_counts(cluster, engine_cell)
    alone = layer_counts(layouts["ser_engine"], layouts["ser_engine"].top_cell())
    if inside != alone:
        differ = sorted(set(inside) | set(alone), key=lambda key: key)
        differ = [f"{layer}/{datatype}: {inside.get((layer, datatype), 0)} against {alone.get((layer, datatype), 0)}"
                  for layer, datatype in differ if inside.get((layer, datatype), 0) != alone.get((layer, datatype), 0)]
        raise CheckError("the engine cell in the cluster's GDS differs from the engine's GDS: " + "; ".join(differ[:4]))
    print(f"{CHECK}: ok    ser_cluster.gds: its engine cell has the engine GDS's {sum(alone.values())} shapes "
          f"on {len(alone)} layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("handoff")
    parser.add_argument("--kit-gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--lef-engine")
    parser.add_argument("--lib-fast")
    parser.add_argument("--skip-manifest", action="store_true",
                        help="for a bad-input case whose substitute is not listed")
    args = parser.parse_args()
    root = args.handoff
    folder = {
        "ser_engine.lef": args.lef_engine or os.path.join(root, "ser_engine", "ser_engine.lef"),
        "ser_cluster.lef": os.path.join(root, "ser_cluster", "ser_cluster.lef"),
        "ser_engine.v": os.path.join(root, "ser_engine", "ser_engine.v"),
        "ser_cluster.v": os.path.join(root, "ser_cluster", "ser_cluster.v"),
        "ser_engine.gds": os.path.join(root, "ser_engine", "ser_engine.gds"),
        "ser_cluster.gds": os.path.join(root, "ser_cluster", "ser_cluster.gds"),
    }
    for view in CORNER_VIEWS:
        folder[f"ser_engine_{view}.lib"] = os.path.join(root, "ser_engine", f"ser_engine_{view}.lib")
    if args.lib_fast:
        folder["ser_engine_fast.lib"] = args.lib_fast
    try:
        if args.skip_manifest:
            print(f"{CHECK}: note  MANIFEST not read, a view is replaced for a bad-input case")
        else:
            check_manifest(root)
        sizes = check_level_ports(folder)
        check_gds(folder, sizes, kit_cells(args.kit_gds))
    except CheckError as error:
        print(f"{CHECK}: FAIL {error}")
        return 1
    except Exception as error:  # a crash is a failure, never a pass
        print(f"{CHECK}: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
