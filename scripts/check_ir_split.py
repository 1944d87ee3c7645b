#!/usr/bin/env python3
"""IR drop split check"""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHARES_PCT = {"mte_tile": 1.0, "mte_top": 2.0}
TOTAL_PCT = 3.0


def read_drops(path, level, name):
    """The drop of each supply net and the level's figure, both in percent."""
    if not os.path.isfile(path):
        raise SystemExit(f"ir split: FAIL, {level}: no sign-off report at {path}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != name:
        raise SystemExit(f"ir split: FAIL, {path} is the report of {report.get('name')!r}, not {name}")

    # Take the level's figure, which is the worst net
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise SystemExit(f"ir split: FAIL, {level}: {path} has no figure ir_drop_pct "
                         f"(verdict {report.get('verdict')}, the ir check may not have run)")

    # Take each net's drop from the items of the ir check
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if name and value:
            drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise SystemExit(f"ir split: FAIL, {level}: {path} has no drop of any supply net")
    if abs(max(drops.values()) - figure) > 1e-3 * max(1.0, figure):
        raise SystemExit(f"ir split: FAIL, {level}: the worst net drops {max(drops.values()):.4g}%, "
                         f"but the figure is {figure:.4g}%")
    return drops, figure


def main():
    parser = argparse.ArgumentParser(description="IR drop shares of the tile and the top, and their sum per rail")
    parser.add_argument("--tile", default=os.path.join(ROOT, "build/signoff/mte_tile/report.json"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build/signoff/mte_top/report.json"))
    parser.add_argument("--top-name", default="mte_top",
                        help="configuration of the top's report: the frozen top or one of its ECOs")
    arguments = parser.parse_args()

    # Read both levels
    levels = {}
    names = {"mte_tile": "mte_tile", "mte_top": arguments.top_name}
    for level, path in (("mte_tile", arguments.tile), ("mte_top", arguments.top)):
        print(f"ir split: reading {path}", flush=True)
        drops, figure = read_drops(path, level, names[level])
        levels[level] = drops
        nets = ", ".join(f"{net} {value:.3g}%" for net, value in sorted(drops.items()))
        print(f"ir split: {level}: ir_drop_pct {figure:.3g}% (share {SHARES_PCT[level]:g}%), {nets}")

    # Match the rails of both levels
    tile, top = levels["mte_tile"], levels["mte_top"]
    if set(tile) != set(top):
        print(f"ir split: FAIL, the levels report different supply nets: tile {sorted(tile)}, top {sorted(top)}")
        return 1

    # Judge each share and each rail's sum
    failed = []
    for net in sorted(tile):
        total = tile[net] + top[net]
        print(f"ir split: {net}: tile {tile[net]:.3g}% + top {top[net]:.3g}% = {total:.3g}% (limit {TOTAL_PCT:g}%)")
        if total > TOTAL_PCT:
            failed.append(f"{net} sum {total:.3g}%")
        for level in ("mte_tile", "mte_top"):
            if levels[level][net] > SHARES_PCT[level]:
                failed.append(f"{level} {net} {levels[level][net]:.3g}% over its share of {SHARES_PCT[level]:g}%")
    if failed:
        print(f"ir split: FAIL, {'; '.join(failed)}")
        return 1
    print("ir split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
