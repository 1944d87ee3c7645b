#!/usr/bin/env python3
# Four-state simulation of the top from reset

import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "checks" / "fourstate"
BENCH = "tests/fourstate/mte_fourstate_tb.sv"
CLOCK_GATE_MODEL = "tb/models/ICGx2_ASAP7_75t_L.sv"


def rtl_files(design_path):
    design = json.loads((ROOT / design_path).read_text())
    files = []
    for pattern in design["files"]:
        for path in sorted(glob.glob(str(ROOT / pattern))):
            relative = str(Path(path).relative_to(ROOT))
            if relative not in files:
                files.append(relative)
    if not any(Path(path).name == "mte_top.sv" for path in files):
        sys.exit(f"fourstate: FAIL, the file list of {design_path} lacks mte_top.sv")
    return files


# Copy the input buffer with its count left out of the reset, which the check must reject
def buffer_without_count_reset():
    source = ROOT / "rtl" / "mte_input_buffer.sv"
    text = source.read_text()
    pattern = r"\n\s*count_q\s*<=\s*'0\s*;"
    if len(re.findall(pattern, text)) != 1:
        sys.exit(f"fourstate: FAIL, {source.relative_to(ROOT)} does not reset count_q exactly once")
    path = BUILD / "bad" / "mte_input_buffer.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(re.sub(pattern, "", text))
    return str(path)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top from reset")
    parser.add_argument("--bad", action="store_true",
                        help="simulate a copy whose input buffer count has no reset, which must fail")
    parser.add_argument("--design", default="designs/mte_top.json", help="design JSON of the top's RTL")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    files = rtl_files(arguments.design)
    name = "rtl" if arguments.design == "designs/mte_top.json" else Path(arguments.design).stem
    if arguments.bad:
        bad = buffer_without_count_reset()
        files = [bad if path == "rtl/mte_input_buffer.sv" else path for path in files]
        name = "bad"
        print(f"fourstate: simulating a copy of the RTL with {Path(bad).relative_to(ROOT)}", flush=True)
    file_list = BUILD / f"{name}.f"
    file_list.write_text("\n".join(files + [CLOCK_GATE_MODEL, BENCH]) + "\n")

    # Run the simulator through its make include
    command = ["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "sim",
               f"SIM_FILES={file_list.relative_to(ROOT)}", "SIM_TOP=mte_fourstate_tb",
               f"SIM_THREADS={arguments.threads}", "SIM_ARGS=+seed=1"]
    print(f"fourstate: {name}: simulating", flush=True)
    log = BUILD / f"{name}.log"
    verdicts = []
    shown = 0
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip()
            if line.startswith("FOURSTATE"):
                verdicts.append(line)
            if ("fourstate:" in line or line.startswith("FOURSTATE")) and shown < 40:
                shown += 1
                print(f"  {line}", flush=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"

    passed = status == 0 and verdicts == ["FOURSTATE PASS"]
    if not passed:
        print(f"fourstate: {name}: FAIL (simulator exit {status}, log {log.relative_to(ROOT)})")
        return 1
    print(f"fourstate: {name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
