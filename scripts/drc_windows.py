"""Count the top's DRC windows that sign-off's draws judged, and where they lie.

Sign-off's drc check runs the deck on a sample of windows of the die and keeps
each window's clip as windowN.gds in its output folder. This script finds each
clip's place on the die from the median centre of its layers' extents, maps it
to the window grid, and prints for each draw (in the order given) how many
windows it judged, how many no earlier draw had judged, and the union. It then
splits the union by region: grid cells wholly inside a tile, cells that cross
a tile's edge, and cells outside every tile (strip, channels and margins).

Usage: python3 scripts/drc_windows.py --def build/mte_top/layout/6_final.def \\
           --grid 27x29 DRC_FOLDER [DRC_FOLDER ...]

It exits with status 1 if a folder holds no clip, or a clip has no shape from
which to place it, or lies off the die.
"""

import argparse
import glob
import os
import re
import statistics
import sys

import klayout.db as db


def read_def(path):
    """Die size in um and the tiles' lower-left corners from the routed DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit(f"drc_windows: no die area from the origin in {path}")
    tiles = [(float(x) / units, float(y) / units) for x, y in
             re.findall(r"- u_tile_r\d_c\d mte_tile \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N", text)]
    return float(die.group(1)) / units, float(die.group(2)) / units, tiles


def read_tile_size(lef):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read())
    return float(size.group(1)), float(size.group(2))


def clip_centre(path):
    """Median centre of the small extents of a clip's layers, in um, or None."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        extent = db.Region(top.begin_shapes_rec(index)).bbox()
        if not extent.empty() and extent.width() * layout.dbu < 40 and extent.height() * layout.dbu < 40:
            xs.append(extent.center().x * layout.dbu)
            ys.append(extent.center().y * layout.dbu)
    if not xs:
        return None
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-lef", default="views/mte_tile.lef")
    parser.add_argument("--grid", default="27x29", help="windows across x up")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    width, height, tiles = read_def(args.def_path)
    if len(tiles) != 16:
        sys.exit(f"drc_windows: {len(tiles)} tiles in {args.def_path}, expected 16")
    tile_w, tile_h = read_tile_size(args.tile_lef)
    nx, ny = (int(n) for n in args.grid.split("x"))
    gx, gy = width / nx, height / ny

    def region(i, j):
        x0, y0, x1, y1 = i * gx, j * gy, (i + 1) * gx, (j + 1) * gy
        if any(x0 >= tx and x1 <= tx + tile_w and y0 >= ty and y1 <= ty + tile_h for tx, ty in tiles):
            return "inside a tile"
        if any(x0 < tx + tile_w and x1 > tx and y0 < ty + tile_h and y1 > ty for tx, ty in tiles):
            return "across a tile edge"
        return "outside the tiles"

    regions = {(i, j): region(i, j) for i in range(nx) for j in range(ny)}
    seen = set()
    for folder in args.folders:
        clips = glob.glob(os.path.join(folder, "window*.gds"))
        if not clips:
            sys.exit(f"drc_windows: no window clip in {folder}")
        cells = set()
        for clip in clips:
            centre = clip_centre(clip)
            if centre is None:
                sys.exit(f"drc_windows: {clip} has no shape to place it by")
            i, j = int(centre[0] / gx), int(centre[1] / gy)
            if (i, j) not in regions:
                sys.exit(f"drc_windows: {clip} lies off the die at {centre}")
            cells.add((i, j))
        print(f"{folder}: {len(clips)} clips, {len(cells)} windows, "
              f"{len(cells - seen)} judged by no earlier draw, union {len(seen | cells)}")
        seen |= cells
    for name in ("inside a tile", "across a tile edge", "outside the tiles"):
        total = sum(1 for value in regions.values() if value == name)
        judged = sum(1 for cell in seen if regions[cell] == name)
        print(f"{name}: {judged} of {total} windows judged")
    print(f"die: {len(seen)} of {len(regions)} windows judged")


if __name__ == "__main__":
    main()
