# Write the merged cluster stream once more: shared cells once, no time stamps
# The stream reads the kit's cell layouts and then the engine's GDS into one
# layout. The engine's GDS holds its own copies of the kit cells that it uses,
# and reading them adds their shapes to the cells of the same name, so each
# cell that both use would carry every shape twice. Each such cell gets the
# engine's copy alone, once it is seen to hold that copy twice (or once), and
# the layout is written with the time stamps at zero, so that the file depends
# on the layout alone.
# Variables (klayout -rd): stream, block (the engine's GDS), out.
import sys

import klayout.db as db


def fail(text):
    print(f"gds_merge: FAIL {text}")
    sys.exit(1)


def layer_shapes(layout, cell):
    """Shapes of a cell by layer, as sorted strings, and its child instances."""
    shapes = {}
    for index in layout.layer_indexes():
        texts = sorted(str(shape) for shape in cell.shapes(index).each())
        if texts:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = texts
    return shapes, cell.child_instances()


layout = db.Layout()
layout.read(stream)
block_layout = db.Layout()
block_layout.read(block)
if layout.dbu != block_layout.dbu:
    fail(f"database units differ: {layout.dbu} in the stream, {block_layout.dbu} in {block}")
block_top = block_layout.top_cell()

shared = 0
repaired = 0
for block_cell in block_layout.each_cell():
    if block_cell.cell_index() == block_top.cell_index():
        continue
    cell = layout.cell(block_cell.name)
    if cell is None:
        fail(f"cell {block_cell.name} of {block} is missing from the stream")
    wanted, wanted_children = layer_shapes(block_layout, block_cell)
    found, children = layer_shapes(layout, cell)
    if children != wanted_children:
        fail(f"cell {block_cell.name} has {children} child instances in the stream and {wanted_children} in {block}")
    shared += 1
    if found == wanted:
        continue
    doubled = {key: sorted(texts + texts) for key, texts in wanted.items()}
    if found != doubled:
        fail(f"cell {block_cell.name} holds other shapes in the stream than in {block}, not merely twice")
    for key in found:
        cell.shapes(layout.layer(*key)).clear()
        source = block_layout.layer(*key)
        target = layout.layer(*key)
        cell.shapes(target).insert(block_cell.shapes(source))
    if layer_shapes(layout, cell)[0] != wanted:
        fail(f"cell {block_cell.name} does not equal its copy in {block} after the repair")
    repaired += 1

engine = layout.cell(block_top.name)
if engine is None or engine.is_empty():
    fail(f"the stream's {block_top.name} cell is missing or empty")
print(f"gds_merge: {shared} cells shared with {block}, {repaired} of them held its shapes twice and now once")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds_merge: wrote {out}")
