#!/usr/bin/env python3
"""Floorplan, scan and spare cell check"""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

TILE_SIDES = {
    "west": [r"row_data\[\d+\]", r"ctl_\w+"],
    "north": [r"drain_in\[\d+\]", r"drain_in_valid"],
    "south": [r"col_data\[\d+\]", r"stall_in", r"fmt_\w+", r"clk", r"rst_n", r"scan_en",
              r"scan_in\[\d+\]", r"scan_out\[\d+\]", r"drain_out\[\d+\]", r"drain_out_valid"],
}
TOP_WEST = [r"apb_\w+(\[\d+\])?", r"core_clk", r"core_rst_n", r"scan_en", r"scan_in\[\d+\]",
            r"scan_out\[\d+\]"]
LAYERS = {"mte_tile": ("M2", "M5"), "mte_top": ("M2", "M7")}
SCAN_END_DISTANCE = 80.0
SITE = (0.054, 0.27)
SPARE_SPREAD = 10.0


def read_make_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths, pins=None):
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"] and pins is not None:
                    pin = words[1]
                    pins.setdefault(macro, {})[pin] = ["", ""]
                elif pin and words[:1] in (["DIRECTION"], ["USE"]):
                    pins[macro][pin][0 if words[0] == "DIRECTION" else 1] = words[1]
                elif words[:1] == ["END"] and len(words) == 2 and words[1] in (macro, pin):
                    if words[1] == pin:
                        pin = None
                    else:
                        macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "stripes": {}}
    section = None
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) for value in die.groups()]
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END":
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 2:
            section = words[0]
            continue
        if words[0] == "ROW":
            design["rows"].append(words)
        if section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "location": None, "orient": None}
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    index = words.index(keyword)
                    component["location"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[words.index("NET") + 1], "layer": None, "location": None}
            if "LAYER" in words:
                pin["layer"] = words[words.index("LAYER") + 1]
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    index = words.index(keyword)
                    pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][words[1]] = pin
        elif section == "SPECIALNETS" and words[0] == "-":
            stripes = re.findall(r"(M\d) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", statement)
            design["stripes"][words[1]] = [(layer, *map(int, points)) for layer, *points in stripes]
        elif section == "NETS" and words[0] == "-":
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1]] = terms
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"floorplan_check: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def pin_side(design, name):
    x, y = design["pins"][name]["location"]
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_settings(check, level, settings):
    low, high = LAYERS[level]
    found = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check.result("routing layers", found == (low, high), f"{found[0]} to {found[1]}, target {low} to {high}")


def check_utilization(check, design, sizes, settings):
    core = 0.0
    for row in design["rows"]:
        site_width, site_height = sizes["site"]
        count = int(row[row.index("DO") + 1]) * int(row[row.index("DO") + 3])
        core += count * site_width * site_height
    area = 0.0
    spares = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            raise SystemExit(f"floorplan_check: no size for {master}")
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
        if name.startswith("spare_"):
            spares += width * height
    target = float(settings["TILE_UTILIZATION"])
    utilization = area / core
    passed = target - 0.05 <= utilization <= target + 0.02
    check.result("utilization", passed,
                 f"{100 * utilization:.1f}% of {core:.1f} um2 (cells, taps and {spares:.1f} um2 of spares, "
                 f"{100 * (area - spares) / core:.1f}% without them), target {100 * target:.0f}%, "
                 f"allowed {100 * (target - 0.05):.0f} to {100 * (target + 0.02):.0f}%")


def check_tile_pins(check, design):
    wrong = []
    for side, patterns in TILE_SIDES.items():
        for name in design["pins"]:
            if name in ("VDD", "VSS"):
                continue
            if any(re.fullmatch(pattern, name) for pattern in patterns):
                if design["pins"][name]["location"] is None or pin_side(design, name) != side:
                    wrong.append(name)
    check.result("pin sides", not wrong, f"{len(design['pins'])} pins, wrong side: {' '.join(wrong[:8]) or 'none'}")

    offsets = []
    for name in design["pins"]:
        if name.startswith("drain_in"):
            partner = design["pins"].get(name.replace("drain_in", "drain_out"))
            if partner is None or partner["location"][0] != design["pins"][name]["location"][0]:
                offsets.append(name)
    check.result("drain alignment", not offsets, f"drain_in above drain_out, misaligned: {' '.join(offsets[:8]) or 'none'}")


def read_pin_order(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            name, edge, layer, position = words
            entries.append((name, edge, layer, float(position)))
        except ValueError:
            raise SystemExit(f"floorplan_check: FAIL unreadable line {number} of {path}: {line.strip()}")
    return entries


def check_top(check, design, sizes, settings, pin_file, landing):
    units = design["units"]
    pin_order = read_pin_order(pin_file)
    tiles = {name: component for name, component in design["components"].items()
             if re.fullmatch(r"u_tile_r\d_c\d", name)}
    check.result("tiles", len(tiles) == 16, f"{len(tiles)} tiles u_tile_r*_c*")

    # Orientation and channels
    orientations = {component["orient"] for component in tiles.values()}
    check.result("macro orientation", orientations == {"N"}, f"orientations {sorted(orientations)}")
    width, height = sizes.get("mte_tile", (0, 0))
    channels = []
    row_channels = []
    for name, component in tiles.items():
        row, column = int(name[8]), int(name[11])
        x, y = (value / units for value in component["location"])
        east = tiles.get(f"u_tile_r{row}_c{column + 1}")
        north = tiles.get(f"u_tile_r{row + 1}_c{column}")
        if east:
            channels.append(east["location"][0] / units - x - width)
        if north:
            row_channels.append(north["location"][1] / units - y - height)
    channels += row_channels
    limit = float(settings["CHANNEL_MAX"])
    passed = bool(channels) and max(channels) <= limit and min(channels) > 0
    check.result("channels", passed, f"{min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, limit {limit} um")

    # Die ratio, and the margins beside the array
    x0, y0, x1, y1 = (value / units for value in design["die"])
    ratio = float(settings["DIE_ASPECT"])
    measured = (y1 - y0) / (x1 - x0)
    check.result("die ratio", abs(measured - ratio) <= 0.02,
                 f"{x1 - x0:.3f} x {y1 - y0:.3f} um, W:H 1:{measured:.3f}, target 1:{ratio}")
    west = min(component["location"][0] / units for component in tiles.values()) - x0
    east = x1 - max(component["location"][0] / units for component in tiles.values()) - width
    edge = float(settings["DIE_EDGE"])
    check.result("side margins", min(west, east) >= edge and abs(west - east) <= 0.108,
                 f"{west:.3f} um west and {east:.3f} um east of the array, at least {edge} um and equal")

    # Utilization of the south strip by the top's own cells and taps
    # The strip ends one row channel below the array
    strip_top = min(component["location"][1] / units for component in tiles.values()) - max(row_channels, default=0)
    strip_rows = 0.0
    for row in design["rows"]:
        row_y = int(row[4]) / units
        if row_y + sizes["site"][1] <= strip_top:
            strip_rows += int(row[row.index("DO") + 1]) * sizes["site"][0] * sizes["site"][1]
    areas = {name: sizes[component["master"]][0] * sizes[component["master"]][1]
             for name, component in design["components"].items()
             if name not in tiles and not component["master"].startswith(("FILLER", "DECAP"))}
    area = sum(areas.values())
    spares = sum(value for name, value in areas.items() if name.startswith("spare_"))
    target = float(settings["TOP_UTILIZATION"])
    utilization = area / strip_rows if strip_rows else float("inf")
    check.result("strip utilization", abs(utilization - target) <= 0.05,
                 f"{area:.1f} um2 of top cells and taps, {spares:.1f} um2 of them spares, against {strip_rows:.1f} um2 "
                 f"of strip rows below {strip_top:.3f} um, {100 * utilization:.1f}% "
                 f"({100 * (area - spares) / strip_rows if strip_rows else 0:.1f}% without spares), target {100 * target:.0f}% +- 5")

    # Keep-outs around the tiles
    halo = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    boxes = [(component["location"][0] / units - halo[0], component["location"][1] / units - halo[1],
              component["location"][0] / units + width + halo[0], component["location"][1] / units + height + halo[1])
             for component in tiles.values()]
    intruders = []
    for name, component in design["components"].items():
        if name in tiles or component["location"] is None:
            continue
        cell_width, cell_height = sizes[component["master"]]
        x, y = (value / units for value in component["location"])
        # Rows end on whole sites, so an end cap may reach less than one site into a keep-out
        overlap = SITE[0] - 1e-6
        if any(x < x1 - overlap and x + cell_width > x0 + overlap and y < y1 - 1e-6 and y + cell_height > y0 + 1e-6
               for x0, y0, x1, y1 in boxes):
            intruders.append(name)
    check.result("tile keep-outs", not intruders,
                 f"{halo[0]} x {halo[1]} um around each tile, cells inside: {' '.join(intruders[:8]) or 'none'}")

    # M8 landing points on the tiles' M5 straps, each exactly on a strap of its net
    text = open(landing).read()
    wanted = {net: [(round(float(x) * units), round(float(y) * units))
                    for x, y in re.findall(r'\["M5", ([\d.]+), ([\d.]+)\]', line)]
              for net, line in re.findall(r"sources\.(\w+) = (.*)", text)}
    misses = []
    for name, component in sorted(tiles.items()):
        x0, y0 = component["location"]
        for net, points in wanted.items():
            straps = [(xa, xb, y1) for layer, xa, y1, xb, y2 in design["stripes"].get(net, [])
                      if layer == "M8" and y1 == y2]
            missed = [(x, y) for x, y in points
                      if not any(y1 == y0 + y and xa <= x0 + x <= xb for xa, xb, y1 in straps)]
            if missed or not points:
                misses.append(f"{name} {net} ({len(missed)} of {len(points)})")
    check.result("supply landing", bool(wanted) and not misses,
                 f"every point of {os.path.basename(landing)} on an M8 strap of its net, "
                 f"missed: {' '.join(misses[:6]) or 'none'}")

    # South edge pins against the pin order file, by name, edge, layer and position
    wrong = []
    for name, edge, layer, position in pin_order:
        pin = design["pins"].get(name)
        if pin is None or pin["location"] is None:
            wrong.append(f"{name} not placed")
            continue
        along = pin["location"][0 if edge in ("south", "north") else 1]
        found = (pin_side(design, name), pin["layer"], along)
        if found != (edge, layer, round(position * units)):
            wrong.append(f"{name} {found[0]} {found[1]} {along / units:.3f} um, listed {edge} {layer} {position:.3f} um")
    listed = {entry[0] for entry in pin_order}
    south = [name for name in design["pins"] if design["pins"][name]["location"] and pin_side(design, name) == "south"]
    wrong += [f"{name} not listed" for name in south if name not in listed]
    positions = [entry[3] for entry in pin_order]
    ascending = all(west < east for west, east in zip(positions, positions[1:]))
    check.result("south pins", bool(pin_order) and ascending and not wrong,
                 f"{len(south)} south pins against {len(pin_order)} lines of {os.path.basename(pin_file)}, "
                 f"listed {'west to east' if ascending else 'out of order'}, "
                 f"{len(wrong)} differ: {'; '.join(wrong[:4]) or 'none'}")

    west = [name for name in design["pins"]
            if any(re.fullmatch(pattern, name) for pattern in TOP_WEST)]
    wrong = [name for name in west if pin_side(design, name) != "west"]
    check.result("west pins", bool(west) and not wrong, f"{len(west)} pins, wrong side: {' '.join(wrong[:8]) or 'none'}")


def read_spare_plan(path):
    plan = {"kinds": {}, "shares": {}, "regions": [], "reach": None, "reach_kind": None}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "cell":
            plan["kinds"].setdefault(words[1], {})[words[2]] = int(words[3])
        elif words[0] == "share":
            plan["shares"][words[1]] = int(words[2])
        elif words[0] == "tie":
            plan["tie"], plan["fanout"] = words[1], int(words[2])
        elif words[0] == "clock":
            plan["clock"] = words[1]
        elif words[0] == "region":
            plan["regions"].append((words[1], words[2], int(words[3]), words[4]))
        elif words[0] == "reach":
            plan["reach_kind"], plan["reach"] = words[1], float(words[2])
        else:
            raise SystemExit(f"floorplan_check: FAIL unreadable line {number} of {path}: {line.strip()}")
    return plan


def read_taken(path):
    taken = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2 or any(words[0] == role or words[1] == name for role, name in taken):
            raise SystemExit(f"floorplan_check: FAIL unreadable or repeated line {number} of {path}: {line.strip()}")
        taken.append((words[0], words[1]))
    return taken


def centre(design, sizes, name):
    component = design["components"][name]
    width, height = sizes[component["master"]]
    return (component["location"][0] / design["units"] + width / 2, component["location"][1] / design["units"] + height / 2)


def clock_source(design, net, drivers, net_of):
    """Port that a clock net comes from, through buffers and clock gates"""
    for _ in range(100):
        terms = design["nets"].get(net, [])
        ports = [pin for component, pin in terms if component == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return "undriven"
        master = design["components"][driver[0]]["master"]
        if master.startswith("ICG"):
            net = net_of.get((driver[0], "CLK"))
        elif master.startswith(("BUF", "CLKBUF", "HB")):
            net = net_of.get((driver[0], "A"))
        else:
            return f"cell {driver[0]}"
    return "loop"


def check_spares(check, design, sizes, pins, plan, taken=None):
    net_of = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                continue
            net_of[(component, pin)] = net
            master = design["components"].get(component, {}).get("master")
            if pins.get(master, {}).get(pin, [""])[0] == "OUTPUT":
                drivers[net] = (component, pin)

    # Group the spare cells by cluster, and the registers by name
    clusters = {}
    for name, component in design["components"].items():
        found = re.fullmatch(r"spare_([a-z]+_\d+)_[A-Za-z0-9]+_\d+", name)
        if found:
            clusters.setdefault(found.group(1), []).append(name)
    registers = [name for name, component in design["components"].items()
                 if component["master"].startswith("SDFH") and not name.startswith("spare_")]
    region_kinds = {name: kind for name, kind, _, _ in plan["regions"]}
    region_kinds.update({"strip": plan["reach_kind"], "channel": plan["reach_kind"]})

    # Count every cluster's cells by type against its kind
    wrong = []
    totals = {}
    for cluster, names in sorted(clusters.items()):
        kind = region_kinds.get(cluster.rsplit("_", 1)[0])
        if kind is None:
            wrong.append(f"{cluster} is in no region of the plan")
            continue
        counts = {}
        for name in names:
            counts[design["components"][name]["master"]] = counts.get(design["components"][name]["master"], 0) + 1
        ties = counts.pop(plan["tie"], 0)
        if counts != plan["kinds"][kind]:
            wrong.append(f"{cluster} holds {sum(counts.values())} cells, not its kind {kind}")
        for master, count in counts.items():
            totals[master] = totals.get(master, 0) + count
        totals[plan["tie"]] = totals.get(plan["tie"], 0) + ties
    missing = [f"{name}_{index}" for name, _, count, _ in plan["regions"] for index in range(count)
               if f"{name}_{index}" not in clusters]
    summary = ", ".join(f"{count} {master.split('_')[0]}" for master, count in sorted(totals.items()))
    check.result("spare cells", bool(clusters) and not missing and not wrong,
                 f"{sum(totals.values())} in {len(clusters)} clusters ({summary or 'none'}), "
                 f"missing: {' '.join(missing[:8]) or 'none'}, wrong: {'; '.join(wrong[:4]) or 'none'}")

    # Sort the listed spares into taken and left, the reserve by whether it is connected
    cluster_of = {name: cluster for cluster, names in clusters.items() for name in names}

    def connections(name):
        cluster = cluster_of[name]
        drives = False
        off_tie = False
        for pin, (direction, use) in pins.get(design["components"][name]["master"], {}).items():
            net = net_of.get((name, pin))
            if use != "SIGNAL" or net is None:
                continue
            if direction == "INPUT":
                driver = drivers.get(net)
                off_tie |= driver is None or not driver[0].startswith(f"spare_{cluster}_") or \
                    design["components"][driver[0]]["master"] != plan["tie"]
            else:
                drives |= len(design["nets"].get(net, [])) > 1
        return drives, off_tie

    taken_names = set()
    taken_faults = []
    for role, name in taken or []:
        if name not in cluster_of:
            taken_faults.append(f"{name} ({role}) missing from the layout")
        elif all(connections(name)):
            taken_names.add(name)
        elif not role.startswith("hold_"):
            taken_names.add(name)
            taken_faults.append(f"{name} ({role}) not connected")
    if taken is not None:
        listed = {name for _, name in taken}
        taken_faults += [f"{name} connected but not listed" for name in sorted(cluster_of)
                         if name not in listed and design["components"][name]["master"] != plan["tie"]
                         and any(connections(name))]

    # Tie every input low from the cluster's own tie cells, and leave every output open
    faults = []
    for cluster, names in clusters.items():
        for name in names:
            if name in taken_names:
                continue
            master = design["components"][name]["master"]
            for pin, (direction, use) in pins.get(master, {}).items():
                net = net_of.get((name, pin))
                if use != "SIGNAL":
                    continue
                if direction == "INPUT":
                    driver = drivers.get(net)
                    if driver is None or not driver[0].startswith(f"spare_{cluster}_") or \
                            design["components"][driver[0]]["master"] != plan["tie"]:
                        faults.append(f"{name}/{pin} not tied")
                elif master == plan["tie"]:
                    loads = len(design["nets"].get(net, [])) - 1
                    if loads > plan["fanout"]:
                        faults.append(f"{name} drives {loads} pins")
                elif net is not None and len(design["nets"].get(net, [])) > 1:
                    faults.append(f"{name}/{pin} drives {net}")
    check.result("spare connections", bool(clusters) and not faults,
                 f"inputs tied low within each cluster, at most {plan['fanout']} on a tie, outputs open, "
                 f"faults: {'; '.join(faults[:4]) or 'none'}"
                 f"{', taken spares aside' if taken is not None else ''}" if clusters else "no spare cells")

    # List the taken spares, and count what is left by type in their clusters and over all
    if taken is not None:
        reserve = [role for role, name in taken if role.startswith("hold_") and name in cluster_of and name not in taken_names]
        check.result("spares taken", not taken_faults,
                     f"{len(taken_names)} of {len(taken)} listed spares taken: "
                     f"{', '.join(f'{name} ({role})' for role, name in taken if name in taken_names) or 'none'}, "
                     f"reserve left: {' '.join(reserve) or 'none'}, faults: {'; '.join(taken_faults[:8]) or 'none'}")

        def count_left(names):
            counts = {}
            for name in names:
                master = design["components"][name]["master"]
                if name not in taken_names and master != plan["tie"]:
                    kind = master.removesuffix("_ASAP7_75t_R")
                    counts[kind] = counts.get(kind, 0) + 1
            return f"{sum(counts.values())} ({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items())) or 'none'})"

        used = sorted({cluster_of[name] for name in taken_names})
        left = [f"{cluster} {count_left(clusters[cluster])}" for cluster in used]
        left.append(f"all {len(clusters)} clusters {count_left(cluster_of)}")
        check.result("spares left", bool(clusters), f"untaken spares, tie cells aside: {'; '.join(left)}"
                     if clusters else "no spare cells")

    # Clock every spare flop from its region's clock, or from both in the planned shares
    faults = []
    for name, kind, count, pattern in plan["regions"]:
        members = [register for register in registers if re.search(pattern, register.replace("\\", ""))]
        clocks = sorted({clock_source(design, net_of.get((register, "CLK")), drivers, net_of) for register in members})
        flop_count = sum(number for master, number in plan["kinds"][kind].items() if master.startswith("SDFH"))
        expected = dict(plan["shares"]) if len(clocks) > 1 else {clock: flop_count for clock in clocks}
        for index in range(count):
            found = {}
            for cell in clusters.get(f"{name}_{index}", []):
                if design["components"][cell]["master"].startswith("SDFH"):
                    clock = clock_source(design, net_of.get((cell, "CLK")), drivers, net_of)
                    found[clock] = found.get(clock, 0) + 1
            if found != expected:
                faults.append(f"{name}_{index} {found or 'none'}, planned {expected}")
    regions = [name for name, _, _, _ in plan["regions"]]
    others = [cell for cluster, names in clusters.items() if cluster.rsplit("_", 1)[0] not in regions
              for cell in names if design["components"][cell]["master"].startswith("SDFH")]
    astray = [cell for cell in others if clock_source(design, net_of.get((cell, "CLK")), drivers, net_of) != plan["clock"]]
    check.result("spare clocks", not faults and not astray,
                 f"region flops on their region's clocks, {len(others)} others on {plan['clock']}, "
                 f"faults: {'; '.join(faults[:3] + astray[:3]) or 'none'}")

    # Keep each cluster together around its centre
    centres = {}
    spread = 0.0
    for cluster, names in clusters.items():
        points = [centre(design, sizes, name) for name in names]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centres[cluster] = middle
        spread = max([spread] + [abs(x - middle[0]) + abs(y - middle[1]) for x, y in points])
    check.result("spare clusters", bool(clusters) and spread <= SPARE_SPREAD,
                 f"every spare within {spread:.1f} um of its cluster's centre, limit {SPARE_SPREAD} um"
                 if clusters else "no spare cells")

    # Reach every register from a cluster
    if plan["reach"] is not None:
        far = []
        worst = 0.0
        for register in registers:
            x, y = centre(design, sizes, register)
            nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres.values()), default=float("inf"))
            worst = max(worst, nearest)
            if nearest > plan["reach"]:
                far.append(register)
        check.result("spare reach", bool(registers) and not far,
                     f"{len(registers)} registers, the farthest {worst:.1f} um from a cluster, limit {plan['reach']:.0f} um, "
                     f"{len(far)} beyond: {' '.join(far[:4]) or 'none'}")


def buffer_tree(design, net, drivers, loads):
    nets = [net]
    for current in nets:
        for component, pin in loads.get(current, []):
            master = design["components"][component]["master"]
            if master.startswith(("BUF", "HB", "INV")) and pin == "A" and drivers.get((component, "Y")) not in nets:
                nets.append(drivers.get((component, "Y")))
    return nets


def follow_chain(design, start_net, drivers, loads):
    flops = []
    seen = set()
    tree = buffer_tree(design, start_net, drivers, loads)
    while True:
        step = None
        for net in tree:
            for component, pin in loads.get(net, []):
                if design["components"][component]["master"].startswith("SDFH") and pin == "SI":
                    step = component
        if step is None or step in seen:
            return len(flops), tree, flops
        seen.add(step)
        flops.append(step)
        tree = buffer_tree(design, drivers.get((step, "QN")), drivers, loads)


def manhattan(design, a, b):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / design["units"]


def check_scan(check, design, level):
    drivers = {}
    loads = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                continue
            drivers[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))
    plain = [name for name, component in design["components"].items() if component["master"].startswith("DFFH")]
    check.result("scan flops", not plain, f"{len(plain)} flops without scan")

    inputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    expected = 2 if level == "mte_tile" else 8
    lengths = []
    for name in inputs:
        count, tree, _ = follow_chain(design, design["pins"][name]["net"], drivers, loads)
        lengths.append(count)
        index = re.search(r"\d+", name).group()
        if level == "mte_tile":
            target = f"scan_out[{index}]"
            reached = design["pins"].get(target, {}).get("net") in tree
            check.result(f"scan chain {index}", count > 0 and reached,
                         f"{count} flops, {'reaches' if reached else 'does not reach'} {target}")
            continue
        tile = int(index) * 2
        target = f"u_tile_r{tile // 4}_c{tile % 4}/scan_in[0]"
        reached = any(f"{component}/{pin}" == target for net in tree for component, pin in loads.get(net, []))
        last = int(index) * 2 + 1
        tail_start = drivers.get((f"u_tile_r{last // 4}_c{last % 4}", "scan_out[1]"))
        tail, tail_tree, tail_flops = follow_chain(design, tail_start, drivers, loads) if tail_start else (0, [], [])
        out = f"scan_out[{index}]"
        ends = design["pins"].get(out, {}).get("net") in tail_tree
        lengths[-1] += tail
        check.result(f"scan chain {index}", count > 0 and reached and tail > 0 and ends,
                     f"{count} flops to {target}, {tail} from tile {last} to {out}"
                     f"{'' if reached and ends else ', broken'}")

        # Start and end the chain beside its pins
        head_flops = follow_chain(design, design["pins"][name]["net"], drivers, loads)[2]
        if head_flops and tail_flops:
            first, final = head_flops[0], tail_flops[-1]
            gaps = [manhattan(design, design["components"][first]["location"], design["pins"][name]["location"]),
                    manhattan(design, design["components"][final]["location"], design["pins"][out]["location"])]
        else:
            gaps = [float("inf")]
        check.result(f"scan chain {index} ends", max(gaps) <= SCAN_END_DISTANCE,
                     f"first and last flops {' and '.join(f'{gap:.1f}' for gap in gaps)} um from their pins, "
                     f"limit {SCAN_END_DISTANCE} um")
    balanced = len(lengths) == expected and max(lengths, default=0) - min(lengths, default=0) <= 1 + max(lengths, default=0) // 100
    check.result("scan chains", balanced, f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {expected} expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LAYERS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pin-order")
    parser.add_argument("--landing")
    parser.add_argument("--taken")
    args = parser.parse_args()

    # Read the settings, the views and the layout
    config = args.config or os.path.join(ROOT, "flow", "tile" if args.level == "mte_tile" else "top", "config.mk")
    for path in [config, args.def_file] + args.lef + ([args.taken] if args.taken else []):
        if not os.path.exists(path):
            print(f"floorplan_check: FAIL missing {path}")
            return 1
    settings = read_make_settings([os.path.join(ROOT, "flow", "floorplan.mk"), config])
    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) + args.lef
    pins = {}
    sizes = read_lef_sizes(lefs, pins)
    sizes["site"] = SITE
    plan_file = settings.get("SPARE_PLAN", "").replace("$(PROJECT_DIR)", ROOT)
    if not os.path.exists(plan_file):
        print(f"floorplan_check: FAIL missing spare plan {plan_file}")
        return 1
    plan = read_spare_plan(plan_file)
    taken = read_taken(args.taken) if args.taken else None
    print(f"floorplan_check: {args.level} from {args.def_file}")
    design = read_def(args.def_file)

    check = Check()
    check_settings(check, args.level, settings)
    if args.level == "mte_tile":
        check_utilization(check, design, sizes, settings)
        check_tile_pins(check, design)
    else:
        for name, path in (("pin order", args.pin_order), ("landing points", args.landing)):
            if not path or not os.path.exists(path):
                print(f"floorplan_check: FAIL missing {name} file {path or ''}")
                return 1
        check_top(check, design, sizes, settings, args.pin_order, args.landing)
    check_scan(check, design, args.level)
    check_spares(check, design, sizes, pins, plan, taken)

    print(f"floorplan_check: {'FAIL' if check.failures else 'PASS'}, {check.failures} checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
