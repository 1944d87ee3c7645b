#!/usr/bin/env python3
"""Picture of a metal-only ECO: the nets whose wires changed, over the cells of their corner."""

import argparse
import re
import subprocess
import sys
import tempfile

LAYER_COLOURS = {"M1": "gray", "M2": "blue", "M3": "red", "M4": "green",
                 "M5": "purple", "M6": "orange", "M7": "brown"}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        components[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", block)
        if found:
            nets[found.group(1)] = block
    return units, components, nets


def segments(block, units):
    """Wire segments of a net as (layer, x0, y0, x1, y1) in um"""
    wires = []
    for statement in re.split(r"\b(?=ROUTED|NEW)", block):
        found = re.match(r"(?:ROUTED|NEW)\s+(\w+)", statement)
        if not found:
            continue
        layer = found.group(1)
        x = y = None
        previous = None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            x = int(px) / units if px != "*" else x
            y = int(py) / units if py != "*" else y
            if previous is not None and (x, y) != previous:
                wires.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--taken", required=True, help="the ECO's spare list (role, cell)")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    units, components, final_nets = read_def(arguments.final)
    _, _, start_nets = read_def(arguments.start)
    changed = sorted(name for name in set(start_nets) | set(final_nets) if start_nets.get(name) != final_nets.get(name))
    taken = {line.split()[1] for line in open(arguments.taken)
             if line.strip() and not line.startswith("#") and not line.split()[0].startswith("hold_")}
    if not changed or not taken <= set(components):
        sys.exit("eco picture: no changed net, or a taken spare is missing from the layout")
    print(f"eco picture: {len(changed)} nets changed, {len(taken)} spares taken", flush=True)

    # Draw the cells, the taken spares and the changed wires in SVG, 60 pixels a um
    x0, y0, x1, y1 = arguments.area
    scale = 60
    width, height = (x1 - x0) * scale, (y1 - y0) * scale
    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
              f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>']
    row = 0.27
    for name, (master, x, y) in components.items():
        if x0 - 2 <= x <= x1 and y0 - 1 <= y <= y1 and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            found = re.search(r"x(\d+)", master)
            cell_width = 0.054 * (4 + 2 * int(found.group(1))) if found and not master.startswith("SDF") else 0.054 * 22
            fill = "#ff4040" if name in taken else "#e8e8e8"
            shapes.append(f'<rect x="{(x - x0) * scale:.1f}" y="{(y1 - y - row) * scale:.1f}" '
                          f'width="{cell_width * scale:.1f}" height="{row * scale:.1f}" fill="{fill}" '
                          f'stroke="#b0b0b0" stroke-width="0.5"/>')
    for name in changed:
        for layer, ax, ay, bx, by in segments(final_nets.get(name, ""), units):
            left, right = sorted((ax, bx))
            low, high = sorted((ay, by))
            shapes.append(f'<rect x="{(left - x0) * scale - 1.5:.1f}" y="{(y1 - high) * scale - 1.5:.1f}" '
                          f'width="{(right - left) * scale + 3:.1f}" height="{(high - low) * scale + 3:.1f}" '
                          f'fill="{LAYER_COLOURS.get(layer, "black")}"/>')
    shapes.append("</svg>")
    with tempfile.NamedTemporaryFile("w", suffix=".svg") as handle:
        handle.write("\n".join(shapes) + "\n")
        handle.flush()
        subprocess.run(["convert", handle.name, arguments.out], check=True)
    print(f"eco picture: wrote {arguments.out}")


if __name__ == "__main__":
    main()
