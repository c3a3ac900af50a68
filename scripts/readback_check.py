#!/usr/bin/env python3
"""Judge the read-back of the hand-off GDS, SPEF and SDC from the reports and logs of their sessions."""

import argparse
import fnmatch
import collections
import re
import sys

# Masters that have a LEF but no Liberty cell, and need none
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}

# Tool lines that carry no finding
BANNER = [
    r"OpenROAD \S+\s*",
    r"Features included \(\+\) or not \(-\):.*",
    r"This program is licensed under the BSD-3 license\..*",
    r"Components of this program may be licensed under more restrictive licenses which must be honored\.",
    r"\[INFO [A-Z]+-\d+\] .*",
]

SECTIONS = {
    "spef": ["libraries", "netlist", "spef", "annotation"],
    "sdc": ["libraries", "netlist", "sdc", "check_setup"],
}


def read_lines(file_name, failures):
    try:
        with open(file_name) as source:
            return source.read().splitlines()
    except OSError as error:
        failures.append(str(error))
        return None


def check_log(file_name, view, physical, failures):
    """Tool log of one session: only the banner, notes, section marks and the two known kit warnings."""
    lines = read_lines(file_name, failures)
    if lines is None:
        return
    section = None
    seen = []
    kit_warnings = 0
    unparsed = collections.Counter()
    for line in lines:
        mark = re.match(r"readback: section (\w+)$", line)
        if mark:
            section = mark.group(1)
            seen.append(section)
            continue
        if any(re.fullmatch(pattern, line) for pattern in BANNER):
            continue
        # The kit's Liberty puts timing groups on some output pins, which every read reports
        if section == "libraries" and re.fullmatch(r"\[WARNING STA-1212\] \S+ line \d+, timing group from output port\.", line):
            kit_warnings += 1
            continue
        found = re.fullmatch(r"\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell\.", line)
        if section == "netlist" and found and physical.get(found.group(1)) in PHYSICAL_TYPES:
            continue
        status = re.fullmatch(r"readback: exit status (\d+)", line)
        if status:
            failures.append(f"{file_name}: session ended with exit status {status.group(1)}")
            continue
        unparsed[line] += 1
    for line, count in unparsed.items():
        failures.append(f"{file_name}: unparsed line{f' ({count} times)' if count > 1 else ''}: {line}")
    for name in SECTIONS.get(view, []):
        if name not in seen:
            failures.append(f"{file_name}: no section {name}")
    return kit_warnings


def check_gds(prefix, top, macros, failures):
    lines = read_lines(prefix + ".rpt", failures)
    check_log(prefix + ".log", "gds", {}, failures)
    if lines is None:
        return []
    where = prefix + ".rpt"
    die = bbox = None
    outlines = []
    tops = []
    placed = []
    missing = []
    extra = []
    layers = []
    absent = []
    done = False
    for line in lines:
        words = line.split()
        if words[:2] == ["view", "gds"] and len(words) == 5:
            continue
        if words[:1] == ["tops"]:
            tops = words[1:]
        elif words[:1] == ["top"] and words[2:] == ["missing"]:
            failures.append(f"gds: no cell {words[1]}")
        elif words[:2] == ["die", "def"]:
            die = [int(value) for value in words[2:]]
        elif words[:2] == ["die", "bbox"] and len(words) == 6:
            bbox = [int(value) for value in words[2:]]
        elif words[:2] == ["die", "outline"]:
            outlines.append(words[2:])
        elif words[:1] == ["macro"] and len(words) == 7 and words[6] in ("placed", "missing"):
            (placed if words[6] == "placed" else missing).append(words[1:6])
        elif words[:1] == ["macro_extra"] and len(words) == 6:
            extra.append(" ".join(words[1:]))
        elif re.fullmatch(r"layer \S+ \d+/\d+ shapes \d+ vias \d+ cells \d+( required)?", line):
            layers.append((words[1], words[2], int(words[4]), int(words[6]), int(words[8]), len(words) == 10))
        elif re.fullmatch(r"layer \S+ absent required", line):
            absent.append(words[1])
        elif line == "done":
            done = True
        else:
            failures.append(f"{where}: unparsed line: {line}")
    if not done:
        failures.append(f"{where}: no done line, the read-back stopped early")
    if tops != [top]:
        failures.append(f"gds: top cells {' '.join(tops) or 'none'}, expected {top} alone")
    if die is None or len(die) < 8:
        failures.append("gds: no DIEAREA of the DEF")
    else:
        xs, ys = die[0::2], die[1::2]
        if bbox != [min(xs), min(ys), max(xs), max(ys)]:
            failures.append(f"gds: bounding box {bbox} is not the DIEAREA {[min(xs), min(ys), max(xs), max(ys)]}")
        if outlines != [[str(value) for value in die]]:
            shown = "; ".join(" ".join(outline) for outline in outlines) or "none"
            failures.append(f"gds: outline {shown} is not the DIEAREA {' '.join(map(str, die))}")
    count = len(placed) + len(missing)
    if count != macros:
        failures.append(f"gds: the DEF places {count} macros, expected {macros}")
    failures += [f"gds: macro {name} ({master} {orientation} at {x} {y}) not found in the GDS"
                 for name, master, orientation, x, y in missing]
    failures += [f"gds: macro reference in the GDS that the DEF does not place: {entry}" for entry in extra]
    failures += [f"gds: layer {name} of the router is absent" for name in absent]
    failures += [f"gds: layer {name} ({number}) of the router has no routes" for name, number, shapes, vias, _, required in layers
                 if required and shapes + vias == 0]

    masters = collections.Counter(entry[1] for entry in placed)
    routed = [f"{name} {shapes + vias}" for name, _, shapes, vias, _, required in layers if required]
    return [
        f"gds: top {' '.join(tops)}, bounding box {' '.join(map(str, bbox or []))} and outline on the DIEAREA of the DEF",
        f"gds: {len(placed)} of {count} macros placed as in the DEF, "
        + ", ".join(f"{master} {number}" for master, number in sorted(masters.items())),
        f"gds: {len(layers)} layers, router layers with route shapes and via references: {', '.join(routed)}",
    ]


def check_spef(prefix, failures):
    before = len(failures)
    lines = read_lines(prefix + ".rpt", failures)
    if lines is None:
        check_log(prefix + ".log", "spef", {}, failures)
        return []
    where = prefix + ".rpt"
    corner = "?"
    physical = {}
    counts = {}
    entries = []
    done = False
    for line in lines:
        words = line.split()
        if words[:2] == ["view", "spef"] and len(words) == 4:
            corner = words[2]
        elif words[:1] == ["netlist"] and len(words) == 6:
            continue
        elif words[:1] == ["physical"] and len(words) == 4:
            physical[words[1]] = words[2]
        elif words[:1] == ["drivers"] and len(words) == 3 and words[1] in ("unannotated", "partial"):
            counts[words[1]] = int(words[2])
        elif re.fullmatch(r"(unannotated|partial) \S+ \S+ net (none|\S+ loads \d+)", line):
            entries.append((words[0], words[1], words[2], words[4], None if words[4] == "none" else int(words[6])))
        elif line == "done":
            done = True
        else:
            failures.append(f"{where}: unparsed line: {line}")
    check_log(prefix + ".log", "spef", physical, failures)
    if not done:
        failures.append(f"{where}: no done line, the read-back stopped early")
    for kind in ("unannotated", "partial"):
        listed = sum(1 for entry in entries if entry[0] == kind)
        if kind not in counts:
            failures.append(f"spef {corner}: no count of {kind} drivers")
        elif counts[kind] != listed:
            failures.append(f"spef {corner}: {counts[kind]} {kind} drivers counted, {listed} listed")

    # A driver may go without parasitics only when nothing loads its net
    groups = collections.Counter()
    for kind, name, master, net, loads in entries:
        if kind == "partial":
            failures.append(f"spef {corner}: {name} ({master}) on net {net} partly annotated")
        elif loads:
            failures.append(f"spef {corner}: {name} ({master}) drives net {net} with {loads} loads and has no parasitics")
        elif master == "port":
            groups[f"input port {name} without a load"] += 1
        else:
            pin = re.sub(r"\[\d+\]$", "", name.rsplit("/", 1)[1])
            groups[f"{master}/{pin} {'not connected' if loads is None else 'without a load'}"] += 1
    unannotated = sum(groups.values())
    if len(failures) == before and done:
        summary = [f"spef {corner}: every driver with a load annotated; {unannotated} unannotated drivers, none with a load:"]
    else:
        summary = [f"spef {corner}: {unannotated} unannotated drivers without a load, and failures below:"]
    summary += [f"  {count:4d}  {text}" for text, count in sorted(groups.items())]
    return summary


def check_sdc(prefix, clocks, listed, gated_modes, failures):
    lines = read_lines(prefix + ".rpt", failures)
    if lines is None:
        check_log(prefix + ".log", "sdc", {}, failures)
        return []
    where = prefix + ".rpt"
    mode = prefix.rsplit("_", 1)[-1]
    physical = {}
    found_clocks = None
    checks = {}
    unconstrained = []
    gated = []
    gate_count = None
    findings = []
    done = False
    for line in lines:
        words = line.split()
        if words[:2] == ["view", "sdc"] and len(words) == 4:
            mode = re.sub(r"^nqe_|\.sdc$", "", words[3].rsplit("/", 1)[-1])
        elif words[:1] == ["netlist"] and len(words) == 6:
            continue
        elif words[:1] == ["physical"] and len(words) == 4:
            physical[words[1]] = words[2]
        elif words[:1] == ["sdc_error"]:
            failures.append(f"sdc {mode}: read_sdc stopped: {line[10:]}")
        elif words[:1] == ["clocks"]:
            found_clocks = words[1:]
        elif re.fullmatch(r"check \d+ .+", line):
            checks[" ".join(words[2:])] = int(words[1])
        elif re.fullmatch(r"unconstrained \S+ (open|slack -?[\d.]+ from \S+)", line):
            unconstrained.append(words[1:])
        elif re.fullmatch(r"gated \S+ \S+( from \S+)?", line):
            gated.append((words[1], words[2]))
        elif re.fullmatch(r"clock_gates \d+ open \d+", line):
            gate_count = (int(words[1]), int(words[3]))
        elif words[:1] == ["finding"] and len(words) > 1:
            findings.append(line[8:])
        elif line == "done":
            done = True
        else:
            failures.append(f"{where}: unparsed line: {line}")
    check_log(prefix + ".log", "sdc", physical, failures)
    if not done:
        failures.append(f"{where}: no done line, the read-back stopped early")
    if found_clocks != clocks:
        failures.append(f"sdc {mode}: clocks {' '.join(found_clocks or ['none'])}, expected {' '.join(clocks)}")
    if gate_count is None:
        failures.append(f"{where}: no count of clock gates")
    flagged = sum(count for text, count in checks.items() if text.startswith("unconstrained endpoint"))
    if flagged != len(unconstrained) + len(gated):
        failures.append(f"sdc {mode}: check_setup names {flagged} unconstrained endpoints, "
                        f"{len(unconstrained) + len(gated)} reported")

    # Endpoints behind a clock gate that the mode holds open pass only in the
    # modes named for it, where the sign-off timing covers those gates
    if gated and mode not in gated_modes:
        failures.append(f"sdc {mode}: {len(gated)} unconstrained endpoints behind clock gates held open by case analysis")

    # An endpoint that check_setup names passes only when a path delay bounds it
    bounded = [entry for entry in unconstrained if entry[1] == "slack"]
    open_ends = [entry[0] for entry in unconstrained if entry[1] == "open"]

    # Listed endpoints of this mode, each pattern with at least one match
    patterns = [pattern for listed_mode, pattern in listed if listed_mode == mode]
    matched = {pattern: [name for name in open_ends if fnmatch.fnmatchcase(name, pattern)] for pattern in patterns}
    failures += [f"sdc {mode}: listed pattern {pattern} matches no unconstrained endpoint"
                 for pattern, names in matched.items() if not names]
    listed_ends = {name for names in matched.values() for name in names}
    open_ends = [name for name in open_ends if name not in listed_ends]
    buses = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in open_ends)
    failures += [f"sdc {mode}: {count} unconstrained endpoint{'s' if count > 1 else ''} {name}"
                 for name, count in sorted(buses.items())]
    summary = [f"sdc {mode}: clocks {' '.join(found_clocks or [])}, {len(open_ends)} unconstrained endpoints"
               + (f", {len(gated)} behind clock gates held open by case analysis" if gated else "")
               + (f", {len(listed_ends)} listed" if listed_ends else "")]
    if gated:
        summary.append(f"  behind {len({gate for _, gate in gated})} of the {gate_count[1]} open clock gates "
                       f"({gate_count[0]} clock gates in all)")
    summary += [f"  listed: {len(names)} endpoints {pattern}" for pattern, names in matched.items() if names]
    summary += [f"  bounded by a path delay only: {name} from {start}, slack {slack} ps" for name, _, slack, _, start in bounded]
    notes = [f"{count} {text}" for text, count in checks.items() if not text.startswith("unconstrained endpoint")]
    if notes:
        shown = " ".join(findings[:8]) + (f" and {len(findings) - 8} more" if len(findings) > 8 else "")
        summary.append(f"  check_setup, not judged: {'; '.join(notes)} ({shown})")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", metavar="PREFIX", help="report and log of the GDS read-back, without .rpt or .log")
    parser.add_argument("--spef", metavar="PREFIX", nargs="+", default=[], help="one a corner")
    parser.add_argument("--sdc", metavar="PREFIX", nargs="+", default=[], help="one a mode")
    parser.add_argument("--top", default="nqe")
    parser.add_argument("--macros", type=int, required=True, help="macro instances of the block")
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--listed", action="append", default=[], metavar="MODE:PATTERN",
                        help="unconstrained endpoints of a mode that are known, as a glob on the pin name")
    parser.add_argument("--gated", action="append", default=[], metavar="MODE",
                        help="mode whose endpoints behind clock gates held open by case analysis pass")
    arguments = parser.parse_args()
    if not (arguments.gds or arguments.spef or arguments.sdc):
        parser.error("name at least one read-back")

    failures = []
    summary = []
    if arguments.gds:
        summary += check_gds(arguments.gds, arguments.top, arguments.macros, failures)
    for prefix in arguments.spef:
        summary += check_spef(prefix, failures)
    for prefix in arguments.sdc:
        summary += check_sdc(prefix, sorted(arguments.clocks.split(",")),
                             [tuple(entry.split(":", 1)) for entry in arguments.listed], arguments.gated, failures)

    for line in summary:
        print(line)
    for failure in failures[:60]:
        print(f"FAIL {failure}")
    if len(failures) > 60:
        print(f"FAIL ... {len(failures) - 60} more")
    views = (1 if arguments.gds else 0) + len(arguments.spef) + len(arguments.sdc)
    print(f"views-readback: {views} read-backs, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
