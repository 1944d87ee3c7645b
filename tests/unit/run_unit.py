#!/usr/bin/env python3
# Unit testbenches

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "unit"
PACKAGE = "rtl/mte_pkg.sv"
CLOCK_GATE_MODEL = "tb/models/ICGx2_ASAP7_75t_L.sv"
HANDSHAKE_FILES = [PACKAGE, "rtl/mte_sync.sv", "rtl/mte_reset_sync.sv", "rtl/mte_apb_regs.sv",
                   "rtl/mte_job_sync.sv", "tests/unit/mte_job_handshake_tb.sv"]


def read_list(name):
    path = ROOT / "tests" / "unit" / name
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


# Copy the package with LANES = 4
def package_with_four_lanes():
    text = (ROOT / PACKAGE).read_text()
    pattern = r"localparam\s+int\s+LANES\s*=\s*8\s*;"
    if len(re.findall(pattern, text)) != 1:
        sys.exit(f"unit: {PACKAGE} does not hold exactly one 'localparam int LANES = 8;'")
    path = BUILD / "lanes4" / "mte_pkg.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(re.sub(pattern, "localparam int LANES = 4;", text))
    return str(path.relative_to(ROOT))


# Copy the eight-lane tile vectors with the first expected drain word changed
def vectors_with_wrong_word():
    source = ROOT / "tests" / "cases" / "tile" / "l8"
    target = BUILD / "bad_vectors"
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    lines = (target / "expect.hex").read_text().splitlines()
    for index, line in enumerate(lines):
        word = line.strip()
        if word and not word.startswith("//"):
            lines[index] = f"{int(word, 16) ^ 1:0{len(word)}x}"
            break
    (target / "expect.hex").write_text("\n".join(lines) + "\n")
    return str(target.relative_to(ROOT))


# Tile reset mutants that the top bench cannot see: name, file, line as written, line in the copy
RESET_MUTANTS = [
    ("load_acc0_pipe_reset", "rtl/mte_tile.sv", "      load_acc0_pipe_q <= '0;",
     "      load_acc0_pipe_q <= {load_acc0_pipe_q[LOAD_DEPTH-2:0], "
     "ctl_operand_q.valid & ctl_operand_q.last & ~ctl_operand_q.acc};"),
    ("load_acc1_pipe_reset", "rtl/mte_tile.sv", "      load_acc1_pipe_q <= '0;",
     "      load_acc1_pipe_q <= {load_acc1_pipe_q[LOAD_DEPTH-2:0], "
     "ctl_operand_q.valid & ctl_operand_q.last & ctl_operand_q.acc};"),
    ("drain_v0_reset", "rtl/mte_drain_link.sv", "      v0_q <= 1'b0;",
     "      v0_q <= load_acc0 ? v1_q : (load_acc1 ? 1'b1 : v1_q);"),
    ("gate_enable_reset", "rtl/mte_tile.sv", "      array_enable_q <= '1;",
     "      array_enable_q <= {GATES{~stall_q}};"),
    ("tile_stall_reset", "rtl/mte_tile.sv", "      stall_q <= 1'b0;",
     "      stall_q <= stall_in;"),
    ("input_gate_shut", "rtl/mte_tile.sv", "      array_enable_q <= '1;",
     "      array_enable_q <= {{(GATES-1){1'b1}}, 1'b0};"),
]


# Copy one RTL file with a mutant's line and return the bench's file list with the copy
def list_with_mutant(files, name, source, line, mutated):
    text = (ROOT / source).read_text()
    if text.count(line + "\n") != 1:
        raise RuntimeError(f"{source} does not hold exactly one line '{line.strip()}'")
    path = BUILD / "mutants" / name / Path(source).name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(line + "\n", mutated + "\n"))
    return [str(path.relative_to(ROOT)) if f == source else f for f in files]


def benches(bad):
    tile = read_list("mte_tile_tb.f")
    tile_reset = read_list("mte_tile_reset_tb.f")
    if bad:
        runs = [("tile_l8_wrong_word", "mte_tile_tb", tile, f"+case_dir={vectors_with_wrong_word()}", "", "LANES 8")]
        for name, source, line, mutated in RESET_MUTANTS:
            runs.append((f"tile_reset_{name}", "mte_tile_reset_tb",
                         list_with_mutant(tile_reset, name, source, line, mutated), "+seed=1", "", "LANES 8"))
        return runs
    lanes4 = package_with_four_lanes()
    return [
        ("tile_l8", "mte_tile_tb", tile, "+case_dir=tests/cases/tile/l8", "", "LANES 8"),
        ("tile_l4", "mte_tile_tb", [lanes4 if f == PACKAGE else f for f in tile],
         "+case_dir=tests/cases/tile/l4", "", "LANES 4"),
        ("tile_reset_l8", "mte_tile_reset_tb", tile_reset, "+seed=1", "", "LANES 8"),
        ("tile_reset_l4", "mte_tile_reset_tb", [lanes4 if f == PACKAGE else f for f in tile_reset],
         "+seed=2", "", "LANES 4"),
        ("accumulator", "mte_accumulator_tb", read_list("mte_accumulator_tb.f"),
         "+case_dir=tests/cases/accumulator", "", None),
        ("fp32_fma", "mte_fp32_fma_tb", ["rtl/mte_fp32_fma.sv", "tests/unit/mte_fp32_fma_tb.sv"],
         "+cases=tests/cases/fma/fma_vectors.hex", "", None),
        ("update_pipe", "mte_update_pipe_tb",
         ["rtl/mte_fp32_fma.sv", "rtl/mte_update_pipe.sv", "tests/unit/mte_update_pipe_tb.sv"],
         "+cases=tests/cases/fma/update_vectors.hex", "", None),
        ("job_handshake", "mte_job_handshake_tb", HANDSHAKE_FILES, "", "1ns/1ps", None),
    ]


def simulate(name, top, files, plusargs, timescale, threads, timeout):
    missing = [f for f in files if not (ROOT / f).is_file()]
    if missing:
        return False, f"missing {', '.join(missing)}"
    file_list = BUILD / f"{name}.f"
    file_list.write_text("\n".join(files) + "\n")
    log = BUILD / f"{name}.log"

    # Run the simulator through its make include
    command = ["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "sim",
               f"SIM_FILES={file_list.relative_to(ROOT)}", f"SIM_TOP={top}",
               f"SIM_THREADS={threads}", f"SIM_ARGS={plusargs}", f"SIM_TIMESCALE={timescale}"]
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return False, f"time-out after {timeout} s, log {log.relative_to(ROOT)}"

    # Pass on exit 0 with the bench's own PASS line and no FAIL line
    lines = log.read_text(errors="replace").splitlines()
    passes = [line.strip() for line in lines if re.match(r"(mte_\w+_tb: )?PASS\b", line)]
    fails = [line.strip() for line in lines if re.search(r"\bFAIL\b", line)]
    passed = status == 0 and len(passes) == 1 and not fails
    summary = (fails + passes + ["no verdict from the bench"])[0]
    if not passed:
        errors = [line.strip() for line in lines if "error" in line.lower()][:5]
        detail = "".join(f"\n    {line}" for line in errors)
        return False, f"exit {status}, {summary}, log {log.relative_to(ROOT)}{detail}"
    return True, summary


# The first error line of a failed bench, and whether the bench itself gave the verdict
def bench_failure(name):
    lines = (BUILD / f"{name}.log").read_text(errors="replace").splitlines()
    verdict = any(re.search(r"mte_\w+_tb: FAIL\b", line) for line in lines)
    errors = [line.strip() for line in lines if re.search(r"\bERROR\b", line)]
    return verdict, (errors + ["no error line"])[0]


def main():
    parser = argparse.ArgumentParser(description="Unit testbenches")
    parser.add_argument("--bad", action="store_true",
                        help="run the eight-lane tile bench on a wrong expected word and the tile reset bench on "
                             "each reset mutant; every run must fail, and only then is the exit status 0")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each bench")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    if arguments.bad:
        # Any crash reads as a miss
        try:
            return run_bad(arguments)
        except Exception as error:
            print(f"unit: bad inputs stopped: {error!r}")
            return 1
    passed = 0
    failed = []
    start = time.monotonic()
    runs = benches(False)
    for number, (name, top, files, plusargs, timescale, lanes) in enumerate(runs, 1):
        print(f"unit: [{number}/{len(runs)}] {name}: simulating {top}", flush=True)
        bench_start = time.monotonic()
        ok, summary = simulate(name, top, files, plusargs, timescale, arguments.threads, arguments.timeout)

        # Make sure the tile bench ran at the size asked for
        if ok and lanes and lanes not in (BUILD / f"{name}.log").read_text(errors="replace"):
            ok, summary = False, f"the bench did not report {lanes}"
        seconds = time.monotonic() - bench_start
        print(f"unit: [{number}/{len(runs)}] {name}: {'pass' if ok else 'FAIL'} in {seconds:.1f} s, {summary}",
              flush=True)
        if ok:
            passed += 1
        else:
            failed.append(name)

    print(f"unit: {time.monotonic() - start:.1f} s" + (f", failed: {' '.join(failed)}" if failed else ""))
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


# Bad inputs: a run counts as caught only when the bench itself reports the failure, so that
# a compile error or a missing file is not taken for a catch. The exit status is 0 only when
# every run is caught, and 1 on a miss or any error.
def run_bad(arguments):
    start = time.monotonic()
    missed = []
    try:
        runs = benches(True)
    except (OSError, RuntimeError) as error:
        print(f"unit: cannot prepare the bad inputs: {error}")
        print("unit: bad inputs not run")
        return 1
    for number, (name, top, files, plusargs, timescale, lanes) in enumerate(runs, 1):
        print(f"unit: [{number}/{len(runs)}] {name}: simulating {top}", flush=True)
        bench_start = time.monotonic()
        (BUILD / f"{name}.log").unlink(missing_ok=True)
        ok, summary = simulate(name, top, files, plusargs, timescale, arguments.threads, arguments.timeout)
        seconds = time.monotonic() - bench_start
        verdict, line = bench_failure(name) if (BUILD / f"{name}.log").is_file() else (False, summary)
        if not ok and verdict:
            print(f"unit: [{number}/{len(runs)}] {name}: caught in {seconds:.1f} s, {line}", flush=True)
        else:
            print(f"unit: [{number}/{len(runs)}] {name}: MISSED in {seconds:.1f} s, {summary}", flush=True)
            missed.append(name)

    print(f"unit: {time.monotonic() - start:.1f} s" + (f", missed: {' '.join(missed)}" if missed else ""))
    print(f"{len(runs) - len(missed)} caught, {len(missed)} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
