import shutil
import sys

import pya


def fail(message):
    print(f"HANDOFF GDS FAIL: {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


# Number of placements of a cell under the top, through the hierarchy.
def placements(layout, top, cell):
    if cell.cell_index() == top.cell_index():
        return 1
    total = 0
    for parent in cell.each_parent_inst():
        above = layout.cell(parent.parent_cell_index())
        total += placements(layout, top, above) * parent.child_inst().size()
    return total


# Settings from klayout -rd.
settings = globals()
top_name = settings["top"]
block_name = settings["block"]
merged_path = settings["merged_gds"]
block_path = settings["block_gds"]
merged = read(merged_path)
tops = [cell.name for cell in merged.top_cells()]
if tops != [top_name]:
    fail(f"{merged_path} has top cells {tops}, expected {top_name} alone")
top = merged.cell(top_name)

# PORT CELL
# The merged port must be the port's own final GDS, shape for shape on every
# layer, or the top was streamed with an older port.
block = merged.cell(block_name)
if block is None:
    fail(f"no cell {block_name} in {merged_path}")
port = read(block_path)
own = port.cell(block_name)
if own is None:
    fail(f"no cell {block_name} in {block_path}")
inside = layer_counts(merged, block)
alone = layer_counts(port, own)
if not inside:
    fail(f"{block_name} is empty in {merged_path}")
if inside != alone:
    changed = sorted(set(inside) ^ set(alone) | {key for key in inside if inside.get(key) != alone.get(key)})
    fail(f"{block_name} in the top differs from {block_path} on layers {changed[:6]}")
if block.dbbox() != own.dbbox():
    fail(f"{block_name} spans {block.dbbox()} in the top and {own.dbbox()} alone")
expected = int(settings["block_count"])
used = placements(merged, top, block)
if used != expected:
    fail(f"{used} placements of {block_name}, {expected} expected")
print(f"INFO {block_name}: {used} placements in {top_name}, "
      f"{sum(inside.values())} shapes on {len(inside)} layers, the same as {block_path}")

# SRAM CELLS
# The kit has no layout of the fakeram macros, so their cells carry a name and
# no shapes. Chip integration must place the memory layout under those names.
for layout, cell, source in ((merged, top, merged_path), (port, own, block_path)):
    for memory in sorted((each for each in layout.each_cell() if each.name.startswith("fakeram")), key=lambda each: each.name):
        count = placements(layout, cell, memory)
        shapes = sum(memory.shapes(index).size() for index in layout.layer_indexes())
        state = "empty" if shapes == 0 and memory.child_cells() == 0 else f"{shapes} shapes"
        print(f"NOTE {source}: {memory.name}, {count} placement{'' if count == 1 else 's'}, {state}")

# COPIES
shutil.copyfile(merged_path, settings["out_gds"])
shutil.copyfile(block_path, settings["out_block_gds"])
print(f"HANDOFF GDS PASS: {settings['out_gds']} and {settings['out_block_gds']}")
