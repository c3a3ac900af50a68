#!/usr/bin/env python3
"""Reference and eqcheck job for a netlist of nqe against the RTL of design.json"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of the reference that leave values open in the RTL
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equivalence: {message}", file=sys.stderr)
    sys.exit(1)


def tech_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set tech\((\w+)\) (.*)$", line.strip())
        if match:
            text = match.group(2).strip()
            if text.startswith("{") and text.endswith("}"):
                text = text[1:-1]
            values[match.group(1)] = text.split()
    for key in ("libs_ss", "macro_libs"):
        if not values.get(key):
            fail(f"{path} sets no tech({key})")
    return values


def remove_output(text, top, port):
    """Takes an output off the top module, leaving its nets as plain wires."""
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        fail(f"no header of module {top} in the netlist")
    ports = [name.strip() for name in match.group(2).split(",")]
    if ports.count(port) != 1:
        fail(f"module {top} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[: match.start(2)] + kept + text[match.end(2):]

    # The declaration becomes a wire, so assigns and pins that name it still read
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port} in the netlist")
    return text


def break_driver(text, port):
    """Swaps the inverter or buffer that drives a port for one of the other kind."""
    driver = re.compile(r"^(\s*)(INV|BUF)x\w+?_ASAP7_75t_(S?L)(\s+\S+\s*\([^;]*?\.Y\(%s\))" % re.escape(port), re.M)
    swap = {"INV": "BUF", "BUF": "INV"}
    text, count = driver.subn(lambda m: f"{m.group(1)}{swap[m.group(2)]}x2_ASAP7_75t_{m.group(3)}{m.group(4)}", text)
    if count != 1:
        fail(f"{port} is driven by no single inverter or buffer")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def read_findings(path):
    kinds = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        kind, _, place = line.partition(" ")
        kinds.setdefault(kind, []).append(place)
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tech", help="tech.tcl of the technology set-up")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stages folder of the synthesis run behind the netlist")
    parser.add_argument("--out", help="work folder of the check")
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--break-driver", metavar="PORT", help="only write a copy of the netlist with a wrong gate before PORT")
    parser.add_argument("--broken", help="the broken copy")
    args = parser.parse_args()

    # Broken copy, to see the check fail
    if args.break_driver:
        if not args.broken:
            fail("--break-driver needs --broken")
        Path(args.broken).parent.mkdir(parents=True, exist_ok=True)
        Path(args.broken).write_text(break_driver(Path(args.netlist).read_text(), args.break_driver))
        print(f"equivalence: wrote {args.broken} with the driver of {args.break_driver} changed")
        return
    for name in ("tech", "stages", "out"):
        if not getattr(args, name):
            fail(f"--{name} is needed")

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    rtl_files = design["files"]
    clocks = [clock["port"] for clock in design["clocks"]]
    tech = tech_values(args.tech)
    libraries = tech["libs_ss"] + tech["macro_libs"]
    for path in [args.netlist, *rtl_files, *libraries]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    if not (Path(args.stages) / "hints.lec").is_file():
        fail(f"{args.stages} holds no hints.lec")

    # eqcheck refuses a path through a symbolic link and inputs in its own
    # folder, so the work folder is resolved and the inputs go one below it.
    work = Path(args.out).resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    # Candidate and its synthesis stages
    netlist = Path(args.netlist).read_text()
    if args.scan:
        netlist = remove_output(netlist, top, "scan_out")
    (inputs / "nqe.v").write_text(netlist)
    shutil.copytree(args.stages, inputs / "stages")

    # Reference
    command = ["gatesyn", "ref", "--top", top]
    for library in libraries:
        command += ["--lib", library]
    if args.scan:
        command += ["--remove-port", "scan_out"]
    command += ["--threads", str(args.threads), "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    command += rtl_files
    with open(work / "ref.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            fail("no gatesyn on PATH")
    if status != 0:
        fail(f"gatesyn ref ended with {status}, see {work / 'ref.log'}")
    findings = read_findings(inputs / "ref.findings")
    if "stop" in findings:
        fail(f"gatesyn ref wrote no reference: {findings['stop']}")

    # The netlist must match whatever an x of the reference holds. The x found
    # so far can never be selected (tools/README.rst, Equivalence), and a
    # don't-care would hide one that can.
    open_values = sorted(kind for kind in findings if kind in OPEN_VALUE_KINDS)
    for kind in open_values:
        for place in findings[kind]:
            print(f"equivalence: open value in the RTL ({kind}): {place}")

    # Job
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/nqe.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
    ]
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equivalence: wrote {work / 'job.yaml'} ({len(clocks)} clocks, golden_x free)")


if __name__ == "__main__":
    main()
