import sys

import klayout.db as db

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "cedch":
    sys.exit(f"{gds}: top cells {[cell.name for cell in tops]}, expected cedch")
top = tops[0]

# PLACED CELLS
# A cell that def2stream found no layout for is streamed empty, with a
# warning only, so every cell placed in the top must hold shapes below it.
filled = {}


def has_shapes(index):
    if index not in filled:
        cell = layout.cell(index)
        own = any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())
        filled[index] = own or any(has_shapes(child) for child in cell.each_child_cell())
    return filled[index]


placed = sorted(layout.cell(index).name for index in top.each_child_cell())
empty = [name for name in placed if not has_shapes(layout.cell(name).cell_index())]
srams = [name for name in placed if name.startswith("RM_IHPSG13_")]
if empty:
    sys.exit(f"{gds}: no layout in {', '.join(empty)}")
if not srams:
    sys.exit(f"{gds}: no SRAM is placed")
print(f"views: GDS holds {len(placed)} placed cells with layout, SRAMs {', '.join(srams)}")
