#!/usr/bin/env python3
# Broadcast and stall latency at both sizes

import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "latency"
BENCH = "tests/latency/mte_latency_tb.sv"
CLOCK_GATE_MODEL = "tb/models/ICGx2_ASAP7_75t_L.sv"
BAD_TILE = "u_tile_r2_c1"


def rtl_files(design_path):
    design = json.loads((ROOT / design_path).read_text())
    files = []
    for pattern in design["files"]:
        for path in sorted(glob.glob(str(ROOT / pattern))):
            relative = str(Path(path).relative_to(ROOT))
            if relative not in files:
                files.append(relative)
    names = [Path(path).name for path in files]
    if "mte_pkg.sv" not in names or "mte_top.sv" not in names:
        sys.exit(f"latency: the file list of {design_path} lacks mte_pkg.sv or mte_top.sv")
    return files


def file_named(files, name):
    return next(path for path in files if Path(path).name == name)


def write_list(name, files):
    path = BUILD / f"{name}.f"
    path.write_text("\n".join(files + [CLOCK_GATE_MODEL, BENCH]) + "\n")
    return path


# Copy the package with LANES = 4
def package_with_four_lanes(source):
    text = (ROOT / source).read_text()
    pattern = r"localparam\s+int\s+LANES\s*=\s*8\s*;"
    if len(re.findall(pattern, text)) != 1:
        sys.exit(f"latency: {source} does not hold exactly one 'localparam int LANES = 8;'")
    path = BUILD / "lanes4" / "mte_pkg.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(re.sub(pattern, "localparam int LANES = 4;", text))
    return str(path)


# Copy the top with one extra register on the column bus of one tile, which
# the check must reject
def top_with_extra_register(source):
    text = (ROOT / source).read_text()
    block = re.search(rf"\n(\s*)mte_tile\s+{BAD_TILE}\s*\((.*?)\);", text, re.S)
    if not block:
        sys.exit(f"latency: no instance {BAD_TILE} in {source}")
    column = re.search(r"\.col_data\s*\(([^()]*)\)", block.group(2))
    if not column:
        sys.exit(f"latency: no col_data connection on {BAD_TILE}")
    indent = block.group(1)
    delayed_ports = block.group(2).replace(column.group(0), ".col_data (latency_extra_q)")
    replacement = (f"\n{indent}logic [127:0] latency_extra_q;\n"
                   f"{indent}always_ff @(posedge core_clk) latency_extra_q <= {column.group(1).strip()};\n"
                   f"\n{indent}mte_tile {BAD_TILE} ({delayed_ports});")
    path = BUILD / "extra_register" / "mte_top.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text[:block.start()] + replacement + text[block.end():])
    return str(path)


def simulate(name, file_list, seed):
    command = ["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "sim",
               f"SIM_FILES={file_list}", "SIM_TOP=mte_latency_tb", f"SIM_ARGS=+seed={seed}"]
    print(f"latency: {name}: simulating", flush=True)
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = []
    errors_shown = 0
    for line in process.stdout:
        line = line.rstrip()
        lines.append(line)
        if line.startswith("ERROR"):
            errors_shown += 1
            if errors_shown > 6:
                continue
        if line.startswith("latency:") or line.startswith("ERROR") or line.startswith("LATENCY"):
            print(f"  {line}", flush=True)
    status = process.wait()
    (BUILD / f"{name}.log").write_text("\n".join(lines) + "\n")
    text_lines = [line for line in lines if line.strip()]
    passed = status == 0 and bool(text_lines) and text_lines[-1] == "LATENCY PASS"
    return passed, lines


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Broadcast and stall latency at both sizes")
    parser.add_argument("--design", default="designs/mte_top.json", help="design JSON of the top's RTL")
    arguments = parser.parse_args()
    if arguments.design != "designs/mte_top.json":
        BUILD = BUILD / Path(arguments.design).stem
    BUILD.mkdir(parents=True, exist_ok=True)
    files = rtl_files(arguments.design)
    package = file_named(files, "mte_pkg.sv")
    top = file_named(files, "mte_top.sv")
    print(f"latency: {arguments.design}", flush=True)
    failures = []

    # Both sizes must pass
    lists = {
        "lanes8": write_list("lanes8", files),
        "lanes4": write_list("lanes4", [package_with_four_lanes(package) if f == package else f for f in files]),
    }
    for name, file_list in lists.items():
        passed, lines = simulate(name, file_list.relative_to(ROOT), 1)
        lanes = "4" if name == "lanes4" else "8"
        if not any(f"ID 4d54000{lanes}" in line for line in lines):
            passed = False
            print(f"latency: {name}: the design did not report {lanes} lanes")
        print(f"latency: {name}: {'pass' if passed else 'FAIL'}", flush=True)
        if not passed:
            failures.append(name)

    # The copy with an extra register must fail, and for that tile
    bad_files = [top_with_extra_register(top) if f == top else f for f in files]
    bad_list = write_list("extra_register", [str(Path(f).relative_to(ROOT)) if f.startswith("/") else f for f in bad_files])
    passed, lines = simulate("extra_register", bad_list.relative_to(ROOT), 1)
    named = any(line.startswith("ERROR") and BAD_TILE in line for line in lines)
    if passed or not named:
        print(f"latency: extra_register: FAIL, the check did not reject one extra register at {BAD_TILE}")
        failures.append("extra_register")
    else:
        print(f"latency: extra_register: rejected as it must be (extra register at {BAD_TILE})", flush=True)

    if failures:
        print(f"latency: FAIL ({', '.join(failures)})")
        return 1
    print("latency: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
