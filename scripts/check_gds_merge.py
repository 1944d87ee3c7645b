#!/usr/bin/env python3
"""GDS merge check"""

import argparse
import collections
import sys

import klayout.db as db


def fail(message):
    print(f"gds merge: FAIL, {message}")
    sys.exit(1)


def cell_content(layout, cell, rename=lambda name: name):
    """Shapes of one cell by layer, each counted, and its placed cells by name."""
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    instances = sorted(f"{rename(instance.cell.name)} {instance.trans} {instance.size()}" for instance in cell.each_inst())
    return shapes, instances


def repeats(merged, reference):
    """Shapes held more often than in the reference, or None where the shapes differ otherwise."""
    extra = merged - reference
    if reference - merged or any(key not in reference for key in extra):
        return None
    return sum(extra.values())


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


def report_repeats(found, source):
    if found:
        print(f"gds merge: {len(found)} cells hold {sum(found.values())} shapes more often than {source}, "
              f"such as {', '.join(sorted(found)[:3])}")
    else:
        print(f"gds merge: no cell holds a shape more often than {source}")
    return bool(found)


parser = argparse.ArgumentParser(description="Check that a GDS holds every cell it places once, blocks included")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                    help="a hardened block that must equal its own GDS")
parser.add_argument("--library", action="append", default=[], metavar="GDS",
                    help="a cell library whose cells must equal their library copy")
arguments = parser.parse_args()

# Find the cells below the top that hold nothing, as a cell left unmerged does
layout, top = read_top(arguments.gds, arguments.top)
print(f"gds merge: {arguments.gds}, top {arguments.top}")
below = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in below if cell.is_empty())
if empty:
    fail(f"{len(empty)} cells below {arguments.top} are empty, such as {', '.join(empty[:5])}")
print(f"gds merge: {len(below)} cells below {arguments.top}, none empty")

# Compare the library cells with their library copies. A merge that reads a cell from two
# files adds both copies into one cell, so each shape then stands twice on the same spot.
library = {}
for path in arguments.library:
    library_layout = db.Layout()
    library_layout.read(path)
    library.update({cell.name: (library_layout, cell) for cell in library_layout.each_cell()})
checked = set()
if arguments.library:
    found = {}
    for cell in below:
        if cell.name not in library:
            continue
        library_layout, library_cell = library[cell.name]
        count = repeats(cell_content(layout, cell)[0], cell_content(library_layout, library_cell)[0])
        if count is None:
            fail(f"cell {cell.name} differs from its copy in the libraries")
        if count:
            found[cell.name] = count
        checked.add(cell.name)
    print(f"gds merge: {len(checked)} library cells compared with {len(arguments.library)} library files")
    failed = report_repeats(found, "in the libraries")
else:
    failed = False

# Compare each block with its own GDS, cell by cell. A block's cells that are not library
# cells may carry the block's name as a prefix, which keeps them apart from the top's own.
for entry in arguments.block:
    name, path = entry.split("=", 1)
    if layout.cell(name) is None or name not in [cell.name for cell in below]:
        fail(f"{arguments.top} places no {name}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    merged = tree(layout, layout.cell(name))
    own_layout, own_cell = read_top(path, name)
    own = tree(own_layout, own_cell)

    def own_name(cell_name, prefix=f"{name}_", own=own):
        if cell_name not in own and cell_name.startswith(prefix) and cell_name[len(prefix):] in own:
            return cell_name[len(prefix):]
        return cell_name

    mapped = {own_name(cell_name): cell for cell_name, cell in merged.items()}
    if len(mapped) != len(merged) or set(mapped) != set(own):
        fail(f"{name} holds {len(set(mapped) ^ set(own))} cells in one GDS and not the other, "
             f"such as {', '.join(sorted(set(mapped) ^ set(own))[:5])}")
    found = {}
    for cell_name in sorted(own):
        merged_shapes, merged_instances = cell_content(layout, mapped[cell_name], own_name)
        own_shapes, own_instances = cell_content(own_layout, own[cell_name])
        count = repeats(merged_shapes, own_shapes)
        if count is None or merged_instances != own_instances:
            fail(f"cell {cell_name} of {name} differs between {arguments.gds} and {path}")
        if count:
            found[cell_name] = count
        checked.add(mapped[cell_name].name)
    renamed = sum(1 for cell_name in merged if own_name(cell_name) != cell_name)
    print(f"gds merge: {name} placed {placed} times, its {len(own)} cells as in {path}, {renamed} of them renamed")
    failed = report_repeats(found, f"in {path}") or failed

# The other cells below the top come from one file each and hold no shape twice
found = {}
for cell in below:
    if cell.name in checked:
        continue
    count = sum(number - 1 for number in cell_content(layout, cell)[0].values())
    if count:
        found[cell.name] = count
if found:
    print(f"gds merge: {len(found)} of {len(below) - len(checked)} further cells hold {sum(found.values())} shapes "
          f"twice or more, such as {', '.join(sorted(found)[:3])}")
    failed = True
else:
    print(f"gds merge: {len(below) - len(checked)} further cells, none holding a shape twice")

if failed:
    fail(f"{arguments.gds} holds shapes twice")
print("gds merge: PASS")
