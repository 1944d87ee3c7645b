#!/usr/bin/env python3
"""Block GDS for a merge"""

import argparse
import collections
import sys

import klayout.db as db


def fail(message):
    print(f"gds strip: FAIL, {message}")
    sys.exit(1)


def cell_shapes(layout, cell):
    """Every shape of one cell by layer, counted."""
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    return shapes


parser = argparse.ArgumentParser(description="Write a block's GDS without the shapes of the library cells it places")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--library", action="append", required=True, metavar="GDS")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Read the libraries
library = {}
for path in arguments.library:
    layout = db.Layout()
    layout.read(path)
    for cell in layout.each_cell():
        library[cell.name] = (layout, cell)
print(f"gds strip: {len(library)} library cells in {len(arguments.library)} files")

# Read the block
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    fail(f"{arguments.gds} holds no cell {arguments.top}")
others = sorted(cell.name for cell in layout.top_cells() if cell.name != arguments.top)
if others:
    fail(f"{arguments.gds} holds {len(others)} top cells besides {arguments.top}, such as {', '.join(others[:3])}")
print(f"gds strip: {arguments.gds}, top {arguments.top}")

# Empty the library cells, which the merge reads from the libraries
stripped = 0
renamed = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in library:
        library_layout, library_cell = library[cell.name]
        if cell_shapes(layout, cell) != cell_shapes(library_layout, library_cell):
            fail(f"cell {cell.name} differs from its library copy, so emptying it would change the layout")
        stripped += sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        cell.clear_shapes()
    else:
        renamed.append(cell)
print(f"gds strip: {len(top.called_cells()) - len(renamed)} library cells emptied, {stripped} shapes removed")

# Rename the block's other cells, mostly vias, because a merge adds the shapes of every cell
# of the same name into one cell and the top's own vias carry these names too
for cell in renamed:
    cell.name = f"{arguments.top}_{cell.name}"
print(f"gds strip: {len(renamed)} cells of the block's own renamed with the prefix {arguments.top}_")

layout.write(arguments.output)
print(f"gds strip: wrote {arguments.output}")
