#!/usr/bin/env python3
"""GDS merge check"""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"gds merge: FAIL, {message}")
    sys.exit(1)


def cell_content(layout, cell):
    """Distinct shapes per layer and placed cells of one cell, with how many shapes repeat exactly."""
    shapes = {}
    repeated = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = [str(shape) for shape in cell.shapes(index).each()]
        if found:
            shapes[(info.layer, info.datatype)] = set(found)
            repeated += len(found) - len(shapes[(info.layer, info.datatype)])
    instances = sorted(f"{instance.cell.name} {instance.trans} {instance.size()}" for instance in cell.each_inst())
    return shapes, instances, repeated


def tree(layout, cell):
    """The cell and every cell below it, by name."""
    return {cell.name: cell, **{layout.cell(index).name: layout.cell(index) for index in cell.called_cells()}}


def read_top(path, name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        fail(f"{path} holds no cell {name}")
    return layout, cell


parser = argparse.ArgumentParser(description="Check that a GDS holds every cell it places, blocks included")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                    help="a hardened block that must equal its own GDS")
arguments = parser.parse_args()

# Find the cells below the top that hold nothing, as a cell left unmerged does
layout, top = read_top(arguments.gds, arguments.top)
print(f"gds merge: {arguments.gds}, top {arguments.top}")
below = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in below if cell.is_empty())
if empty:
    fail(f"{len(empty)} cells below {arguments.top} are empty, such as {', '.join(empty[:5])}")
print(f"gds merge: {len(below)} cells below {arguments.top}, none empty")

# Compare each block with its own GDS, cell by cell. Shapes that a cell holds twice, exactly
# alike, are counted and shown, since they change no geometry.
for entry in arguments.block:
    name, path = entry.split("=", 1)
    if layout.cell(name) is None or name not in [cell.name for cell in below]:
        fail(f"{arguments.top} places no {name}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    merged = tree(layout, layout.cell(name))
    own_layout, own_cell = read_top(path, name)
    own = tree(own_layout, own_cell)
    if set(merged) != set(own):
        fail(f"{name} holds {len(set(merged) ^ set(own))} cells in one GDS and not the other, "
             f"such as {', '.join(sorted(set(merged) ^ set(own))[:5])}")
    repeated = {}
    for cell_name in sorted(own):
        merged_shapes, merged_instances, merged_repeated = cell_content(layout, merged[cell_name])
        own_shapes, own_instances, _ = cell_content(own_layout, own[cell_name])
        if merged_shapes != own_shapes or merged_instances != own_instances:
            fail(f"cell {cell_name} of {name} differs between {arguments.gds} and {path}")
        if merged_repeated:
            repeated[cell_name] = merged_repeated
    print(f"gds merge: {name} placed {placed} times, its {len(own)} cells as in {path}")
    if repeated:
        print(f"gds merge: {len(repeated)} cells of {name} hold {sum(repeated.values())} shapes twice in "
              f"{arguments.gds}, such as {', '.join(sorted(repeated)[:3])}")

print("gds merge: PASS")
