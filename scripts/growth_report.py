#!/usr/bin/env python3
"""Growth of the top from placement to the routed layout"""

import argparse
import glob
import gzip
import math
import os
import re
import statistics
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNERS = {"slow": "SS", "fast": "FF"}
TILE_NAME = re.compile(r"u_tile_r(\d+)_c(\d+)")

# Sign-off's bar for the slew at registers' clock pins on ASAP7
CLOCK_SLEW_LIMIT = 60.0

# Names that the flow's steps give the cells they add, first match wins
CLASSES = [
    ("clock tree", r"(clkbuf_|clkload|cts_|operand_clock_|apb_clk_delay)"),
    ("hold repair", r"hold\d+"),
    ("setup and design repair", r"(rebuffer|split|load_slew|max_length|wire|remap|fanout|clone|gate_sizing|scan_en_input)"),
]


class Failure(Exception):
    pass


def require(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{what} is missing or empty ({path})")
    return path


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]):
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    text = open(require(path, "DEF")).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, repeat, step_x, _ = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(count) * int(step_x) / units))
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        raise Failure(f"{path} has no COMPONENTS section")
    components = {}
    for statement in text[start:end].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        location = None
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                index = words.index(keyword)
                location = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        components[words[1]] = (words[2], location)
    return {"die": die, "rows": rows, "components": components}


def cell_class(name, master):
    if master.startswith(("FILLER", "DECAP", "TIE")):
        return None
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return "other"


def regions_of(design, sizes):
    tiles = {name: location for name, (master, location) in design["components"].items() if TILE_NAME.fullmatch(name)}
    if len(tiles) < 4:
        raise Failure(f"the layout holds {len(tiles)} tiles u_tile_r*_c*, too few to find the channels")
    width, height = sizes["mte_tile"]
    xs = sorted({x for x, y in tiles.values()})
    ys = sorted({y for x, y in tiles.values()})
    if len(xs) < 2 or len(ys) < 2:
        raise Failure("the tiles stand in one row or one column")
    x0, y0, x1, y1 = design["die"]
    array = (xs[0], ys[0], xs[-1] + width, ys[-1] + height)
    strip_top = ys[0] - (ys[1] - ys[0] - height)

    # End the strip on its last whole row, as the floorplan check counts it
    site_height = sizes["asap7sc7p5t"][1]
    strip_top = max(y + site_height for site, x, y, length in design["rows"] if y + site_height <= strip_top + 1e-6)
    regions = {
        "strip": [(x0, y0, x1, strip_top)],
        "channel above the strip": [(array[0], strip_top, array[2], array[1])],
        "channels between tile rows": [(array[0], low + height, array[2], high) for low, high in zip(ys, ys[1:])],
        "channels between tile columns": [(left + width, array[1], right, array[3]) for left, right in zip(xs, xs[1:])],
        "west margin": [(x0, strip_top, array[0], array[3])],
        "east margin": [(array[2], strip_top, x1, array[3])],
        "north margin": [(x0, array[3], x1, y1)],
    }
    return regions, strip_top, tiles


def region_of(regions, point):
    x, y = point
    for name, boxes in regions.items():
        if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
            return name
    return "inside a tile"


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def cell_areas(design, sizes, regions, tiles):
    areas = {}
    for name, (master, location) in design["components"].items():
        if name in tiles or master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            raise Failure(f"no LEF size for {master}")
        width, height = sizes[master]
        region = region_of(regions, (location[0] + width / 2, location[1] + height / 2))
        areas[name] = (master, width * height, region)
    return areas


def growth_tables(build, sizes):
    placed = read_def(os.path.join(build, "mte_top", "layout", "3_place.def"))
    final = read_def(os.path.join(build, "mte_top", "layout", "6_final.def"))
    regions, strip_top, tiles = regions_of(final, sizes)
    site_height = sizes["asap7sc7p5t"][1]

    # Free row area of each region
    rows = dict.fromkeys(regions, 0.0)
    for site, x, y, length in final["rows"]:
        for name, boxes in regions.items():
            rows[name] += sum(overlap((x, y, x + length, y + site_height), box) for box in boxes)
    before = cell_areas(placed, sizes, regions, tiles)
    after = cell_areas(final, sizes, regions, tiles)

    # Added, removed and resized cells by class and region
    added = {}
    for name, (master, area, region) in after.items():
        if name in before:
            continue
        label = cell_class(name, master)
        if label is None:
            continue
        entry = added.setdefault((label, region), [0, 0.0])
        entry[0] += 1
        entry[1] += area
    for name, (master, area, region) in before.items():
        if name not in after and not master.startswith("TIE"):
            entry = added.setdefault(("removed", region), [0, 0.0])
            entry[0] -= 1
            entry[1] -= area
    for name, (master, area, region) in after.items():
        if name in before and before[name][0] != master:
            entry = added.setdefault(("resized, area change", region), [0, 0.0])
            entry[0] += 1
            entry[1] += area - before[name][1]
    moved = {}
    for name, (master, area, region) in after.items():
        if name in before and before[name][2] != region:
            moved[region] = moved.get(region, 0.0) + before[name][1]
            moved[before[name][2]] = moved.get(before[name][2], 0.0) - before[name][1]

    per_region = {}
    for name in list(regions) + ["inside a tile"]:
        placed_area = sum(area for master, area, region in before.values() if region == name)
        final_area = sum(area for master, area, region in after.values() if region == name)
        taps = sum(area for master, area, region in after.values() if region == name and master.startswith("TAPCELL"))
        per_region[name] = (rows.get(name, 0.0), taps, placed_area, final_area)
    strip_rows = rows["strip"]
    return {
        "added": added, "moved": moved, "regions": per_region, "strip_top": strip_top,
        "all_placed": sum(area for master, area, region in before.values()),
        "all_final": sum(area for master, area, region in after.values()),
        "strip_rows": strip_rows,
        "new_names": [name for name in after if name not in before],
        "placed_hold": [name for name in before if re.fullmatch(r"hold\d+", name)],
    }


def read_table(path):
    with open(require(path, "report table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


def read_liberty_cell(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Failure(f"{cell} is not in {path}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    body = text[start:index]
    tables = []
    for kind in ("rise_transition", "fall_transition"):
        for match in re.finditer(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
            numbers = [[float(value) for value in group.split(",")]
                       for group in re.findall(r'"([^"]+)"', match.group(1))]
            tables.append((numbers[0], numbers[1], numbers[2:]))
    pin = re.search(r"pin \(A\)\s*\{(.*?)\}", body, re.S)
    capacitance = float(re.search(r"\bcapacitance : ([\d.]+)", pin.group(1)).group(1))
    if not tables:
        raise Failure(f"{cell} has no transition table in {path}")
    return tables, capacitance


def interpolate(axis, values, point):
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            fraction = (point - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + fraction * (values[low + 1] - values[low])


def transition(tables, slew, load):
    worst = 0.0
    for slews, loads, values in tables:
        by_load = [interpolate(slews, [row[column] for row in values], slew) for column in range(len(loads))]
        worst = max(worst, interpolate(loads, by_load, load))
    return worst


def wire_rc(layer):
    text = open(require(os.path.join(PLATFORM, "setRC.tcl"), "platform wire values")).read()
    match = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", text)
    if not match:
        raise Failure(f"no wire values for {layer} in the platform")
    return float(match.group(1)), float(match.group(2))


def reach(master, corner):
    """Longest wire, in um of M5, that the cell drives into a like cell within the clock slew bar"""
    group = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[master.rsplit("_", 1)[1]]
    path = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_INVBUF_{group}_{CORNERS[corner]}_nldm_220122.lib.gz")
    tables, pin = read_liberty_cell(require(path, "buffer library"), master)
    resistance, capacitance = wire_rc("M5")
    low, high = 0.0, 2000.0
    for _ in range(60):
        length = (low + high) / 2
        driver = transition(tables, CLOCK_SLEW_LIMIT, pin + capacitance * length)
        wire = 2.2 * (0.5 * resistance * capacitance * length ** 2 + resistance * length * pin)
        if math.hypot(driver, wire) <= CLOCK_SLEW_LIMIT:
            low = length
        else:
            high = length
    return low


def summary(values):
    return f"{min(values):.1f} / {statistics.mean(values):.1f} / {max(values):.1f}"


def clock_table(path, corner, reaches):
    rows = read_table(path)
    lines = ["| sinks | count | delay min / mean / max (ps) | buffers min / mean / max | clock gates | distance min / mean / max (um) "
             "| buffers the distance needs, min / mean / max | balance buffers, min / mean / max |",
             "|---|---|---|---|---|---|---|---|"]
    masters = {}
    for kind in ("tile", "gate", "register", "register behind a gate", "free register"):
        if kind == "register behind a gate":
            selected = [row for row in rows if row["class"] == "register" and "ICG" in row["stages"]]
        elif kind == "free register":
            selected = [row for row in rows if row["class"] == "register" and "ICG" not in row["stages"]]
        else:
            selected = [row for row in rows if row["class"] == kind]
        if not selected:
            continue
        arrivals, buffers, gates, distances, needed, balance = [], [], [], [], [], []
        for row in selected:
            stages = [stage.split(",") for stage in row["stages"].split(";") if stage]
            gate_count = sum(1 for stage in stages if stage[1].startswith("ICG"))
            buffer_stages = [stage for stage in stages if not stage[1].startswith("ICG")]
            for stage in buffer_stages:
                masters.setdefault(stage[1], set()).add(stage[0])
            distance = float(row["distance"])
            need = max(0, math.ceil(distance / reaches["strongest"]) - 1)
            arrivals.append(float(row["arrival"]))
            buffers.append(len(buffer_stages))
            gates.append(gate_count)
            distances.append(distance)
            needed.append(need)
            balance.append(len(buffer_stages) - need)
        lines.append(f"| {kind} | {len(selected)} | {summary(arrivals)} | {summary(buffers)} | {summary(gates)} "
                     f"| {summary(distances)} | {summary(needed)} | {summary(balance)} |")
    return lines, masters


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def hold_table(path, derates, margin):
    rows = read_table(path)
    groups = {}
    for row in rows:
        values = {key: float(row[key]) for key in ("launch_latency", "capture_latency", "external", "uncertainty", "crpr",
                                                     "library_hold", "arrival", "slack", "hold_buffer_delay", "clock_to_output")}
        launch = values["launch_latency"] / derates["early"]
        capture = values["capture_latency"] / derates["late"]
        parts = {
            "launch": launch,
            "capture": capture,
            "skew": capture - launch,
            "launch derate": launch - values["launch_latency"],
            "capture derate": values["capture_latency"] - capture,
            "uncertainty": values["uncertainty"],
            "CRPR": values["crpr"],
            "library hold": values["library_hold"],
        }
        if row["direction"] == "input":
            data = values["arrival"] - values["launch_latency"] - values["external"]
            need = values["capture_latency"] + values["uncertainty"] + values["crpr"] + values["library_hold"] \
                - values["launch_latency"] - values["external"]
        else:
            data = values["arrival"] - values["launch_latency"]
            need = values["capture_latency"] + values["uncertainty"] + values["crpr"] + values["external"] \
                - values["launch_latency"]
        if abs(data - need - values["slack"]) > 0.05:
            raise Failure(f"the hold report of {row['port']} does not add up: data {data:.2f}, need {need:.2f}, "
                          f"slack {values['slack']:.2f}")
        parts.update({"need": need, "need with margin": need + margin, "data": data,
                      "hold buffers": values["hold_buffer_delay"], "slack": values["slack"],
                      "clock to output": values["clock_to_output"]})
        groups.setdefault((row["direction"], port_group(row["port"])), []).append(parts)
    lines = ["| ports | count | launch / capture latency (ps) | skew | launch derate | capture derate | uncertainty | CRPR "
             "| library hold | need | need + margin | data delay, of it hold buffers | slack min |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for (direction, group), entries in sorted(groups.items()):
        mean = {key: statistics.mean(entry[key] for entry in entries) for key in entries[0]}
        lines.append(f"| {group} ({direction}) | {len(entries)} | {mean['launch']:.1f} / {mean['capture']:.1f} "
                     f"| {mean['skew']:.1f} | {mean['launch derate']:.1f} | {mean['capture derate']:.1f} "
                     f"| {mean['uncertainty']:.1f} | {mean['CRPR']:.1f} | {mean['library hold']:.1f} | {mean['need']:.1f} "
                     f"| {mean['need with margin']:.1f} | {mean['data']:.1f}, {mean['hold buffers']:.1f} "
                     f"| {min(entry['slack'] for entry in entries):.1f} |")
    return lines


def hold_buffer_class(mode, text):
    if text.startswith("input port"):
        label = "input ports, " + text.split()[-1]
    elif text.startswith("output port"):
        label = "output ports"
    elif text.startswith("into tile pins"):
        label = "into tile pins"
    elif text.startswith("tile output"):
        label = "tile outputs to top " + ("registers" if " register " in text else "clock gates")
    elif text.startswith("top register to register"):
        pin = text.split()[-1]
        label = {"D": "register to register in the top", "SI": "scan chains in the top",
                 "SE": "scan enables"}.get(pin, f"register to register pin {pin}")
    elif text.startswith("top register to gate"):
        label = "register to clock gate in the top"
    else:
        label = text
    return label if mode == "func" else f"{label} (shift only)"


def hold_buffer_table(path, areas):
    rows = read_table(path)
    counts = {}
    for row in rows:
        entry = counts.setdefault(hold_buffer_class(row["mode"], row["class"]), [0, 0.0])
        entry[0] += 1
        entry[1] += areas[row["master"]]
    lines = ["| endpoint class | hold buffers | area (um2) |", "|---|---|---|"]
    for label, (count, area) in sorted(counts.items(), key=lambda item: -item[1][0]):
        lines.append(f"| {label} | {count:,} | {area:.1f} |")
    lines.append(f"| all | {len(rows):,} | {sum(entry[1] for entry in counts.values()):.1f} |")
    return lines


def read_settings():
    sdc = open(os.path.join(ROOT, "constraints", "mte_top.sdc")).read()
    early = re.search(r"set_timing_derate -early ([\d.]+)", sdc)
    late = re.search(r"set_timing_derate -late ([\d.]+)", sdc)
    config = open(os.path.join(ROOT, "flow", "top", "config.mk")).read()
    margin = re.search(r"HOLD_SLACK_MARGIN\s*\??=\s*([\d.]+)", config)
    if not (early and late and margin):
        raise Failure("the derates or the hold margin are not in the constraints and the top's settings")
    return {"early": float(early.group(1)), "late": float(late.group(1))}, float(margin.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build root with mte_top and mte_tile")
    parser.add_argument("--reports", required=True, help="folder of the timer's tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(require(os.path.join(args.build, "mte_tile", "layout", "mte_tile.lef"), "tile abstract"))
    sizes = read_lef_sizes(lefs + [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")])
    derates, margin = read_settings()
    report = [f"# Growth report of {os.path.abspath(args.build)}", ""]

    # Cells added after placement
    print("growth: comparing the placed and routed top")
    growth = growth_tables(args.build, sizes)
    if growth["placed_hold"]:
        raise Failure(f"{len(growth['placed_hold'])} cells named hold* stand in the placed top already")
    labels = ["clock tree", "hold repair", "setup and design repair", "other", "resized, area change", "removed"]
    regions = list(growth["regions"])
    report += ["## Cells added after placement (um2, count)", "",
               "| class | " + " | ".join(regions) + " | all |", "|---" * (len(regions) + 2) + "|"]
    for label in labels:
        cells = [growth["added"].get((label, region), [0, 0.0]) for region in regions]
        report.append(f"| {label} | " + " | ".join(f"{area:.1f} ({count})" for count, area in cells)
                      + f" | {sum(cell[1] for cell in cells):.1f} ({sum(cell[0] for cell in cells)}) |")
    report.append("| moved by legalization | " + " | ".join(f"{growth['moved'].get(region, 0.0):.1f}" for region in regions)
                  + " | 0.0 |")
    report += ["", "## Regions", "",
               "| region | row area (um2) | taps (um2) | free rows at placement (um2) | cells placed (um2) | cells routed (um2) "
               "| placed | routed |", "|---|---|---|---|---|---|---|---|"]
    for region, (rows, taps, placed, final) in growth["regions"].items():
        if rows == 0 and placed == 0 and final == 0:
            continue
        ratio = (lambda area: f"{100 * area / rows:.1f}%") if rows else (lambda area: "no rows")
        report.append(f"| {region} | {rows:.1f} | {taps:.1f} | {rows - placed:.1f} | {placed:.1f} | {final:.1f} "
                      f"| {ratio(placed)} | {ratio(final)} |")
    strip = growth["strip_rows"]
    report += ["", f"The floorplan check divides every top cell and tap ({growth['all_placed']:.1f} um2 placed, "
               f"{growth['all_final']:.1f} um2 routed) by the strip's rows below {growth['strip_top']:.3f} um "
               f"({strip:.1f} um2): {100 * growth['all_placed'] / strip:.1f}% placed, "
               f"{100 * growth['all_final'] / strip:.1f}% routed.", ""]

    # Clock tree and hold, at each corner
    for corner in CORNERS:
        reaches = {master: reach(master, corner) for master in
                   ("BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L")}
        reaches["strongest"] = max(reaches.values())
        print(f"growth: clock tree and hold at {CORNERS[corner]}")
        report += [f"## Clock tree at {CORNERS[corner]}", "",
                   "Reach within the clock slew bar of " + f"{CLOCK_SLEW_LIMIT:.0f} ps, M5 wire into a like buffer: "
                   + ", ".join(f"{master} {length:.0f} um" for master, length in reaches.items() if master != "strongest")
                   + ". The distance needs one buffer for each reach of the strongest beyond the first.", ""]
        for level, source in (("mte_top", "core_clk port"), ("mte_tile", "tile clock pin")):
            lines, masters = clock_table(os.path.join(args.reports, f"clock_{level}_{corner}.tsv"), corner, reaches)
            report += [f"{level}, from the {source}:", ""] + lines + ["",
                       "Clock buffers by cell: " + ", ".join(f"{master} {len(names):,}" for master, names in
                                                           sorted(masters.items(), key=lambda item: -len(item[1]))), ""]
        report += [f"## Hold of the port paths at {CORNERS[corner]}", "",
                   f"Means over the ports of each group, in ps. Need is the data delay for zero slack; the repair aims "
                   f"for {margin:g} ps more.", ""]
        report += hold_table(os.path.join(args.reports, f"hold_ports_{corner}.tsv"), derates, margin) + [""]
        report += [f"## Hold buffers by endpoint class ({CORNERS[corner]} paths)", ""]
        areas = {master: width * height for master, (width, height) in sizes.items()}
        report += hold_buffer_table(os.path.join(args.reports, f"hold_buffers_{corner}.tsv"), areas) + [""]

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "growth_report.md")
    with open(path, "w") as handle:
        handle.write("\n".join(report))
    print("\n".join(report))
    print(f"growth: wrote {path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"growth: FAIL, {failure}")
        sys.exit(1)
