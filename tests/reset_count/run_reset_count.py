#!/usr/bin/env python3
# Block count through a core reset at both sizes

import glob
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "reset_count"
DESIGN = "designs/mte_top.json"
CLOCK_GATE_MODEL = "tb/models/ICGx2_ASAP7_75t_L.sv"
FAULT = "tests/faults/release_2_1_block_count.patch"
RUN_FLAG = "+power_up_start"


def design_lists():
    design = json.loads((ROOT / DESIGN).read_text())
    files = []
    for pattern in design["files"]:
        for path in sorted(glob.glob(str(ROOT / pattern))):
            relative = str(Path(path).relative_to(ROOT))
            if relative not in files:
                files.append(relative)
    runs = [args for args in design["bench"]["plusargs"] if RUN_FLAG in args.split()]
    if not any("+test=resets" in args.split() for args in runs) or len(runs) < 3:
        sys.exit(f"reset count: {DESIGN} lists {len(runs)} runs with {RUN_FLAG}, run resets not among them")
    return files, design["bench"]["files"], runs


# Copy the RTL, with the fault patch applied where asked
def copy_rtl(name, files, fault):
    folder = BUILD / name
    subprocess.run(["rm", "-rf", str(folder)], check=True)
    (folder / "rtl").mkdir(parents=True)
    copies = []
    for path in files:
        target = folder / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text((ROOT / path).read_text())
        copies.append(target)
    if fault:
        subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s", "-d", str(folder), "-i", str(ROOT / FAULT)],
                       check=True)
    return copies


# Set LANES = 4 in a copied package
def four_lanes(package):
    text = package.read_text()
    pattern = r"localparam\s+int\s+LANES\s*=\s*8\s*;"
    if len(re.findall(pattern, text)) != 1:
        sys.exit(f"reset count: {package} does not hold exactly one 'localparam int LANES = 8;'")
    package.write_text(re.sub(pattern, "localparam int LANES = 4;", text))


# Run one bench run, with room for an error in every trial
def simulate(name, file_list, args):
    seed = re.search(r"\+seed=(\d+)", args)
    command = ["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "sim", f"SIM_FILES={file_list}",
               "SIM_TOP=mte_top_tb",
               f"SIM_ARGS=--seed {seed.group(1) if seed else 1} {args} +period_ns=0.833 +error_limit=200"]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = BUILD / f"{name}_{re.sub(r'[^a-z0-9]+', '_', args)}.log"
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    count_errors = [line for line in lines if line.startswith("ERROR") and "BLOCKS_DONE reads" in line]
    return passed, lines, count_errors, log


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    files, bench_files, runs = design_lists()
    failures = []
    for fault in (False, True):
        for lanes in (8, 4):
            name = f"{'release_2_1' if fault else 'rtl'}_lanes{lanes}"
            copies = copy_rtl(name, files, fault)
            if lanes == 4:
                four_lanes(next(path for path in copies if path.name == "mte_pkg.sv"))
            file_list = BUILD / f"{name}.f"
            file_list.write_text("\n".join([str(path) for path in copies] + [CLOCK_GATE_MODEL] + bench_files) + "\n")
            for args in runs:
                print(f"reset count: {name}: {args}", flush=True)
                passed, lines, count_errors, log = simulate(name, file_list.relative_to(ROOT), args)
                if not any(f"ID 4d54000{lanes}" in line for line in lines):
                    print(f"  FAIL, the design did not report {lanes} lanes (see {log})")
                    failures.append(f"{name} {args}")
                elif not fault and not passed:
                    print(f"  FAIL (see {log})")
                    for line in [line for line in lines if line.startswith("ERROR")][:6]:
                        print(f"  {line}")
                    failures.append(f"{name} {args}")
                elif fault and (passed or not count_errors):
                    print(f"  FAIL, the block count of release 2.1 was not caught (see {log})")
                    failures.append(f"{name} {args}")
                elif fault:
                    print(f"  caught as it must be, {len(count_errors)} wrong BLOCKS_DONE reads, first: {count_errors[0]}")
                else:
                    print("  pass")
    if failures:
        print(f"reset count: FAIL ({len(failures)} runs: {'; '.join(failures)})")
        return 1
    print("reset count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
