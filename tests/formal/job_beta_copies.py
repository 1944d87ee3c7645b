#!/usr/bin/env python3
"""Edited RTL copies for the job_beta capture check"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each copy replaces a run of whole lines, found by its text, and renames the module.
# The mutant loads job_beta at every edge and leaves job_eta on the capture enable.
COPIES = [
    {
        "source": "rtl/mte_job_sync.sv",
        "module": "mte_job_sync",
        "name": "mte_job_sync_mutant",
        "old": [
            "    if (capture) begin\n",
            "      job_beta <= cfg_beta;\n",
        ],
        "new": [
            "    job_beta <= cfg_beta;\n",
            "    if (capture) begin\n",
        ],
    },
    {
        "source": "rtl/mte_apb_regs.sv",
        "module": "mte_apb_regs",
        "name": "mte_apb_regs_busy_ignored",
        "old": [
            "  assign start_refused = busy | core_reset_sync | ksteps == 16'd0 | blocks == 16'd0;\n",
        ],
        "new": [
            "  assign start_refused = core_reset_sync | ksteps == 16'd0 | blocks == 16'd0;\n",
        ],
    },
]


def write_copy(copy, out_dir, rtl_dir):
    path = rtl_dir / pathlib.Path(copy["source"]).name
    source = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
    lines = path.read_text().splitlines(keepends=True)

    # Find the edited lines
    size = len(copy["old"])
    hits = [index for index in range(len(lines) - size + 1) if lines[index:index + size] == copy["old"]]
    if len(hits) != 1:
        sys.exit(f"job_beta_copies: the edited lines are found {len(hits)} times in {source}, expected once")
    lines[hits[0]:hits[0] + size] = copy["new"]

    # Rename the module
    header = f"module {copy['module']} (\n"
    heads = [index for index, text in enumerate(lines) if text == header]
    if len(heads) != 1:
        sys.exit(f"job_beta_copies: no single '{header.strip()}' in {source}")
    lines[heads[0]] = f"module {copy['name']} (\n"

    target = out_dir / f"{copy['name']}.sv"
    target.write_text("".join(lines))
    print(f"job_beta_copies: wrote {target}, {source} edited at line {hits[0] + 1}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder of the RTL to copy from, rtl/ unless given")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for copy in COPIES:
        write_copy(copy, args.out, args.rtl)


if __name__ == "__main__":
    main()
