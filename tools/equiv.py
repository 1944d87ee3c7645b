#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL"""

import argparse
import fnmatch
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(ASYNC_)?S?DF\w*_ASAP7_75t_\w+$")


def progress(message):
    print(f"equivalence: {message}", flush=True)


def stop(message):
    """End a run that could not check, with a code that eqcheck never gives"""
    print(f"equivalence: {message}", flush=True)
    sys.exit(10)


def design_files(description):
    return list(dict.fromkeys(path for pattern in description["files"] for path in sorted(glob.glob(pattern))))


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def read_instances(text):
    """Cell instances of a flat netlist as (statement span, cell, name, {pin: [nets, msb first]})"""
    instances = []
    position = 0
    for match in re.finditer(r";", text):
        statement = text[position:match.start()]
        start = position
        position = match.end()
        found = STATEMENT.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: split_bits(nets) for pin, nets in CONNECTION.findall(found.group(3))}
        instances.append((start, match.start(), found.group(1), found.group(2), pins))
    return instances


def take_off_scan_outputs(text, ports):
    """Turn the scan outputs of the module header into wires"""
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header = re.sub(rf",\s*{re.escape(port)}(?=[\s,)])", "", header, count=1)
        header = re.sub(rf"\(\s*{re.escape(port)}\s*,", "(", header, count=1)
        body = re.sub(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", body, count=1)
    return header + body


def box_pin_widths(boxes_file):
    """Width of each pin of each black box, from the reference's box file"""
    with open(boxes_file) as handle:
        text = handle.read()
    widths = {}
    for module, body in re.findall(r"\bmodule\s+([\w$]+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        for msb, lsb, names in re.findall(r"\b(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body):
            for name in names.split(","):
                widths[(module, name.strip())] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    return widths


def hold_box_pins(text, boxes, holds, widths):
    """Tie the named input pins of every black box instance to constants"""
    pieces = []
    position = 0
    count = 0
    for start, end, cell, _, pins in read_instances(text):
        if cell not in boxes:
            continue
        statement = text[start:end]
        for pin, value in holds.items():
            if pin not in pins or (cell, pin) not in widths:
                continue
            width = widths[(cell, pin)]
            constant = f"{width}'b" + format(value, "b").zfill(width)[-width:]
            statement = re.sub(rf"\.{pin}\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)", f".{pin}({constant})", statement, count=1)
            count += 1
        pieces.append(text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), count


def output_pins(libraries, cells):
    """Output pins of the named cells, from the Liberty files"""
    outputs = {}
    for library in libraries:
        if cells <= set(outputs):
            break
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = found.group(1)
            if cell not in cells or cell in outputs:
                continue
            end = text.find("\n  cell", found.end())
            body = text[found.end():end if end > 0 else len(text)]
            outputs[cell] = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?output", body))
    missing = cells - set(outputs)
    if missing:
        stop(f"no Liberty cell for {', '.join(sorted(missing))}")
    return outputs


def take_off_spares(text, pattern, libraries):
    """Remove the spare cells that drive nothing but one another, and keep those that an ECO took"""
    instances = read_instances(text)
    spares = [item for item in instances if fnmatch.fnmatchcase(item[3].lstrip("\\"), pattern)]
    if not spares:
        return text, 0, []
    names = {item[3] for item in spares}
    outputs = output_pins(libraries, {item[2] for item in spares})
    used = set()
    for _, _, _, name, pins in instances:
        if name not in names:
            for nets in pins.values():
                used.update(nets)
    for left, right in re.findall(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", text):
        used.update(split_bits(left) + split_bits(right))
    header = text[:text.index(");")]
    ports = set(re.findall(r"[\w$]+", header.split("(", 1)[1])) if "(" in header else set()

    # A spare is taken when its output reaches a cell that is not a spare or a port, or
    # reaches a taken spare; its inputs then belong to the design as well
    drives = {}
    for _, _, cell, name, pins in spares:
        drives[name] = {net for pin, nets in pins.items() if pin in outputs[cell] for net in nets}
    readers = {}
    for _, _, cell, name, pins in spares:
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                for net in nets:
                    readers.setdefault(net, set()).add(name)
    taken = {name for name, nets in drives.items()
             if any(net in used or re.sub(r"\s*\[\d+\]$", "", net) in ports for net in nets)}
    growing = True
    while growing:
        growing = False
        for name, nets in drives.items():
            if name not in taken and any(readers.get(net, set()) & taken for net in nets):
                taken.add(name)
                growing = True
    pieces = []
    position = 0
    removed = 0
    for start, end, _, name, _ in spares:
        if name in taken:
            continue
        pieces.append(text[position:start])
        position = end + 1
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed, sorted(name.strip().lstrip("\\") for name in taken)


def rename_instances(text, renames):
    """Give instances of the copy the names of the registers that they stand for"""
    instances = {name.strip().lstrip("\\"): (start, end, name) for start, end, _, name, _ in read_instances(text)}
    pieces = []
    position = 0
    for old, new in sorted(renames.items(), key=lambda item: instances.get(item[0], (0,))[0]):
        if old not in instances:
            stop(f"no instance {old} to rename")
        start, end, name = instances[old]
        found = text.find(name, start, end)
        pieces.append(text[position:found])
        pieces.append(f"\\{new} ")
        position = found + len(name)
    pieces.append(text[position:])
    return "".join(pieces)


def register_names(text):
    """Instance names of the flip-flops of a flat netlist"""
    return {name.lstrip("\\") for _, _, cell, name, _ in read_instances(text) if REGISTER.match(cell)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="folder of the synthesis stages")
    parser.add_argument("--work", required=True, help="run folder, made anew")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--scan", choices=["auto", "yes", "no"], default="auto")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--synth", help="synthesized netlist that the stages belong to")
    parser.add_argument("--hold-box-pin", action="append", default=[], metavar="PIN=VALUE",
                        help="input pin of every black box, tied in both designs")
    parser.add_argument("--spare-cells", default="spare_*", metavar="PATTERN",
                        help="instance names of spare cells, taken off the copy once shown to drive nothing")
    parser.add_argument("--rename", action="append", default=[], metavar="INSTANCE=REGISTER",
                        help="name an instance of the copy after the synthesized register that it stands for, "
                             "such as a spare flop that an ECO took")
    parser.add_argument("--rename-file", metavar="FILE",
                        help="lines of an instance and the register that it stands for, as --rename")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        description = json.load(handle)
    top = description["top"]
    boxes = description.get("macros", [])
    clocks = [clock["port"] for clock in description["clocks"]]
    if not arguments.lib:
        stop("no libraries given")

    # Prepare the run folder outside any link
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M))
    scan = arguments.scan == "yes" or (arguments.scan == "auto" and any(SCAN_FLOP.match(cell) for cell in cells))
    progress(f"{top} netlist {arguments.netlist}, scan {'stitched' if scan else 'absent'}")

    # Take the spare cells off the copy. They are added in layout with their inputs tied and their
    # outputs open, so they drive nothing, and their flops would count as added registers.
    netlist, spare_count, taken_spares = take_off_spares(netlist, arguments.spare_cells, arguments.lib)
    if spare_count:
        progress(f"{spare_count} spare cells ({arguments.spare_cells}) drive nothing and are taken off the copy")
    if taken_spares:
        progress(f"{len(taken_spares)} spare cells taken by an ECO stay: {', '.join(taken_spares)}")
    renames = dict(item.split("=", 1) for item in arguments.rename)
    if arguments.rename_file:
        with open(arguments.rename_file) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if len(words) != 2:
                    stop(f"{arguments.rename_file}:{number}: expected an instance and a register")
                renames[words[0]] = words[1]
    if renames:
        netlist = rename_instances(netlist, renames)
        for old, new in sorted(renames.items()):
            progress(f"{old} is checked as {new}")

    # Check that the netlist keeps the registers of the synthesis that gave the stages.
    # Without them the stages can't pair the registers, and the search runs to its budget.
    if arguments.synth:
        with open(arguments.synth) as handle:
            expected = register_names(handle.read())
        found = register_names(netlist)
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        progress(f"{len(found)} registers in the netlist, {len(expected)} in {arguments.synth}")
        if missing or extra:
            for name in missing[:5]:
                progress(f"only in the synthesized netlist: {name}")
            for name in extra[:5]:
                progress(f"only in the netlist under check: {name}")
            stop(f"{len(missing)} registers missing and {len(extra)} added: the netlist does not come from "
                 f"{arguments.synth}, so its stages can't guide the check")

    # Take the scan outputs off the copy of a stitched netlist
    scan_outputs = []
    if scan:
        scan_outputs = [port for port in ("scan_out",) if re.search(rf"\boutput\b[^;]*\b{port}\s*;", netlist)]
        netlist = take_off_scan_outputs(netlist, scan_outputs)

    # Copy the synthesis stages, by hard links where the file system allows
    hints = []
    if arguments.hints:
        def link(source, destination):
            try:
                os.link(source, destination)
            except OSError:
                shutil.copy2(source, destination)
        shutil.copytree(os.path.realpath(arguments.hints), os.path.join(inputs, "stages"), copy_function=link)
        hints = ["inputs/stages"]

    # Write the reference from the RTL
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "reference.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", str(arguments.threads)]
    for library in arguments.lib:
        command += ["--lib", library]
    for box in boxes:
        command += ["--blackbox", box]
    for port in scan_outputs:
        command += ["--remove-port", port]
    command += design_files(description)
    progress("writing the reference")
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "reference.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        stop(f"the reference was not written (exit {result.returncode})")
    with open(os.path.join(inputs, "findings.txt")) as handle:
        findings = [line.split(None, 1) for line in handle if line.strip()]
    for kind, place in findings:
        if kind not in ("wire", "memory", "module", "file", "box"):
            progress(f"finding: {kind} {place.strip()}")
    if any(kind == "stop" for kind, _ in findings):
        stop("the reference was refused")

    # Tie the held box pins in the reference and in the copy of the netlist
    holds = {}
    for item in arguments.hold_box_pin:
        pin, _, value = item.partition("=")
        holds[pin] = int(value, 0)
    if boxes and holds:
        widths = box_pin_widths(os.path.join(inputs, "reference.v.boxes"))
        reference_file = os.path.join(inputs, "reference.v")
        with open(reference_file) as handle:
            reference, golden_count = hold_box_pins(handle.read(), set(boxes), holds, widths)
        with open(reference_file, "w") as handle:
            handle.write(reference)
        netlist, candidate_count = hold_box_pins(netlist, set(boxes), holds, widths)
        progress(f"box pins held: {', '.join(arguments.hold_box_pin)}, "
                 f"{golden_count} in the reference and {candidate_count} in the netlist")
        if golden_count != candidate_count or golden_count == 0:
            stop("the held box pins differ between the designs")
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)

    # Write the job
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # Several clocks need the control rule off, which leaves glitches and crossings unchecked
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if scan:
        lines.append("constants: {scan_en: 0}")
    present = sorted(cell for cell in cells if any(re.fullmatch(pattern.replace("*", ".*"), cell) for pattern in arguments.ignore_cell))
    if present:
        lines.append(f"ignored_cells: {quoted(present)}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Run the check: only exit 0 passes
    progress(f"checking {top}, {len(clocks)} clocks, {len(boxes)} kinds of box, {arguments.threads} threads")
    start = time.monotonic()
    with open(os.path.join(work, "run.log"), "w") as log:
        run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    with open(os.path.join(work, "run.log")) as handle:
        verdicts = [line.rstrip() for line in handle if "Verdict" in line or "error" in line.lower()]
    for line in verdicts[-5:]:
        print(line)
    progress(f"{top} exit {run.returncode} after {seconds:.0f} s, log in {work}")
    if run.returncode != 0:
        progress(f"{top} FAILED")
        sys.exit(run.returncode)
    progress(f"{top} PASS")


if __name__ == "__main__":
    main()
