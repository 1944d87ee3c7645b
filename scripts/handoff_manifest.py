#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("mte_tile", "mte_top")
MODES = ("func", "shift")
CORNERS = {"ss": "SS 0.63 V 100 C", "ff": "FF 0.77 V 0 C"}
SOURCES = ("flow", "constraints", "tools", "scripts", "rtl", "designs")

# File name patterns, each with its view, corner and mode
VIEWS = [
    (r"(?P<level>\w+?)\.gds", "GDS", "all", "all"),
    (r"(?P<level>\w+?)\.lef", "LEF abstract", "all", "all"),
    (r"(?P<level>\w+?)_(?P<mode>func|shift)_(?P<corner>ss|ff)\.lib", "Liberty timing model", None, None),
    (r"(?P<level>\w+?)\.v", "routed netlist", "all", "all"),
    (r"(?P<level>\w+?)_supply\.v", "routed netlist with supply pins", "all", "all"),
    (r"(?P<level>\w+?)\.spef", "SPEF", "SS and FF (the kit's one RC set)", "all"),
    (r"(?P<level>\w+?)_(?P<mode>func|shift)\.sdc", "SDC", "all", None),
    (r"reports/(?P<level>\w+?)_(?P<mode>func|shift)_(?P<corner>ss|ff)\.rpt", "timing report", None, None),
    (r"(?P<level>mte_top)_pin_order\.txt", "pin order", "all", "all"),
]


def expected_files():
    """Every view that a complete hand-off holds."""
    names = ["mte_top_pin_order.txt"]
    for level in LEVELS:
        names += [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_supply.v", f"{level}.spef"]
        for mode in MODES:
            names.append(f"{level}_{mode}.sdc")
            for corner in CORNERS:
                names += [f"{level}_{mode}_{corner}.lib", f"reports/{level}_{mode}_{corner}.rpt"]
    return names


def commit():
    """The checked-out commit, marked when the flow's sources differ from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", *SOURCES],
                             cwd=ROOT, capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("+modified" if changes.stdout.strip() else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def describe(name):
    """View, level, corner and mode of a file name, or None."""
    for pattern, view, corner, mode in VIEWS:
        found = re.fullmatch(pattern, name)
        if found and found.group("level") in LEVELS:
            fields = found.groupdict()
            return (view, fields["level"], corner or CORNERS[fields["corner"]], mode or fields["mode"])
    return None


parser = argparse.ArgumentParser(description="List the hand-off views with their level, corner, mode and commit")
parser.add_argument("--folder", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Collect the folder's files
found = []
for directory, _, files in os.walk(arguments.folder):
    for file in files:
        name = os.path.relpath(os.path.join(directory, file), arguments.folder)
        if os.path.abspath(os.path.join(arguments.folder, name)) != os.path.abspath(arguments.output):
            found.append(name)
print(f"handoff manifest: {len(found)} files in {arguments.folder}")

# Refuse a missing view or a file of no known view
missing = sorted(set(expected_files()) - set(found))
if missing:
    sys.exit(f"handoff manifest: FAIL, {len(missing)} views are missing, such as {', '.join(missing[:4])}")
unknown = sorted(name for name in found if describe(name) is None)
if unknown:
    sys.exit(f"handoff manifest: FAIL, {len(unknown)} files are no hand-off view, such as {', '.join(unknown[:4])}")

# Write one row a file
revision = commit()
with open(arguments.output, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["file", "view", "level", "corner", "mode", "bytes", "sha256", "commit"])
    for name in sorted(found):
        path = os.path.join(arguments.folder, name)
        writer.writerow([name, *describe(name), os.path.getsize(path), digest(path), revision])
print(f"handoff manifest: wrote {arguments.output}, {len(found)} views from commit {revision}")
