#!/usr/bin/env python3
"""Hold buffers of a layout by the path they pad and the stage that added them."""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import area_breakdown  # noqa: E402

HOLD = next(pattern for pattern, group in area_breakdown.LAYOUT_GROUPS if group == "hold buffers")

# Stages in flow order and the DEF written after each. The tree stage writes no
# DEF and global routing repairs no hold, so 10_global_route.def stands for 9_cts.
STAGE_DEFS = (("9_cts", "10_global_route.def"), ("11_route", "11_route.def"), ("12_eco", "12_eco.def"),
              ("13_finish", "final.def"))
STAGE_TITLES = {"9_cts": "tree stage", "12_eco": "ECO round"}

CLASSES = ("Scan shift paths", "Macro inputs", "Input ports", "Register to register (D)")
MACRO = re.compile(r"(fakeram|fakeregfile)")
PORT = None
ORIGINS = {"storage": "flop output", "macro": "macro output"}


def fail(message):
    print(f"hold_classes: ERROR {message}", file=sys.stderr)
    sys.exit(1)


# Errors in the shared readers carry this script's name
area_breakdown.fail = fail


# Connectivity

class Design:
    def __init__(self, library, cells):
        self.library = library
        self.cells = cells
        self.pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = set()

    def port(self, name, direction, net):
        if direction in ("input", "inout"):
            self.drivers[net].append((PORT, name))
            self.inputs.add(name)
        if direction in ("output", "inout"):
            self.loads[net].append((PORT, name))

    def connect(self, instance, pin, net, where):
        cell_name = self.cells.get(instance)
        if cell_name is None:
            fail(f"{where}: net {net} reaches {instance}, which is not placed")
        cell = self.library.get(cell_name)
        if cell is None:
            fail(f"{where}: {instance} is a {cell_name}, which is not in the Liberty files")
        direction = cell.pins.get(pin) or cell.pins.get(pin.split("[")[0])
        if direction is None:
            if pin in cell.power_pins:
                return
            fail(f"{where}: {instance} connects pin {pin}, which {cell_name} does not have")
        self.pins[instance][pin] = net
        if direction in ("output", "inout"):
            self.drivers[net].append((instance, pin))
        if direction in ("input", "inout"):
            self.loads[net].append((instance, pin))

    def kind(self, instance):
        cell_name = self.cells[instance]
        return area_breakdown.name_class(cell_name, self.library.get(cell_name))

    def buffer_pins(self, instance):
        cell = self.library[self.cells[instance]]
        inputs = [net for pin, net in self.pins[instance].items() if cell.pins.get(pin) == "input"]
        outputs = [net for pin, net in self.pins[instance].items() if cell.pins.get(pin) == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            fail(f"{instance} ({self.cells[instance]}) has {len(inputs)} inputs and {len(outputs)} "
                 f"outputs connected, not one of each")
        return inputs[0], outputs[0]


def read_def_nets(path, design):
    """Ports and signal nets of a DEF, without the routing."""
    section = None
    declared = {}
    found = Counter()
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:1] in (["PINS"], ["NETS"]):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[:1] == ["END"]:
                fail(f"{path}:{number}: {line.strip()} inside the {section} section")
            if words[:1] == ["-"]:
                found[section] += 1
            if section == "PINS":
                if words[:1] == ["-"] and "+ SPECIAL" not in line:
                    match = re.search(r"\+ NET (\S+).*\+ DIRECTION (\w+)", line)
                    if not match:
                        fail(f"{path}:{number}: pin entry not understood")
                    design.port(area_breakdown.unescape(words[1]), match.group(2).lower(),
                                area_breakdown.unescape(match.group(1)))
                continue

            if words[:1] == ["-"]:
                net = area_breakdown.unescape(words[1])
                words = words[2:]
            elif words[:1] != ["("]:
                net = None
            if net is None:
                continue
            index = 0
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    fail(f"{path}:{number}: connection of net {net} not understood")
                instance, pin = (area_breakdown.unescape(word) for word in words[index + 1:index + 3])
                if instance != "PIN":
                    design.connect(instance, pin, net, f"{path}:{number}")
                index += 4
            if index < len(words):
                net = None
    if section is not None:
        fail(f"{path}: {section} section not closed")
    for kind in ("PINS", "NETS"):
        if kind not in declared:
            fail(f"{path}: no {kind} section")
        if found[kind] != declared[kind]:
            fail(f"{path}: {kind} says {declared[kind]}, the section lists {found[kind]}")


def read_netlist(path, design, holds):
    netlist = area_breakdown.Netlist(path)
    names = {name for name, _, _ in netlist.instances}
    missing = sorted(holds - names)
    unplaced = sorted(names - design.cells.keys())
    if missing or unplaced:
        fail(f"{path} is not the netlist of the DEF: {len(missing)} hold buffers missing {missing[:1]}, "
             f"{len(unplaced)} instances not placed {unplaced[:1]}")
    for bit, direction in netlist.ports.items():
        design.port(bit, direction, netlist.find(bit))
    for name, cell_name, connections in netlist.instances:
        if cell_name != design.cells[name]:
            fail(f"{path}: {name} is a {cell_name}, the DEF places a {design.cells[name]}")
        for pin, bits in connections:
            for position, bit in enumerate(bits):
                if bit is not None:
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    design.connect(name, label, netlist.find(bit), path)


# Tracing

def sinks_of(design, hold):
    found = set()
    seen = {hold}
    queue = [hold]
    while queue:
        instance = queue.pop()
        _, net = design.buffer_pins(instance)
        loads = design.loads.get(net)
        if not loads:
            fail(f"{hold}: net {net} after {instance} drives nothing")
        for load, pin in loads:
            if load is not PORT and design.kind(load) == "buffer":
                if load not in seen:
                    seen.add(load)
                    queue.append(load)
            else:
                found.add((load, pin))
    return found


def source_of(design, hold):
    instance = hold
    seen = {hold}
    while True:
        net, _ = design.buffer_pins(instance)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            fail(f"{hold}: net {net} before {instance} has {len(drivers)} drivers")
        driver, pin = drivers[0]
        if driver is PORT or design.kind(driver) != "buffer":
            return driver, pin
        if driver in seen:
            fail(f"{hold}: buffers and inverters in a loop at {driver}")
        seen.add(driver)
        instance = driver


def classify(design, hold, clocks):
    sinks = sinks_of(design, hold)
    source, source_pin = source_of(design, hold)
    if any(sink is not PORT and pin == "SI" and design.kind(sink) == "storage" for sink, pin in sinks):
        group = CLASSES[0]
    elif any(sink is not PORT and MACRO.match(design.cells[sink]) for sink, _ in sinks):
        group = CLASSES[1]
    elif source is PORT and source_pin not in clocks:
        group = CLASSES[2]
    else:
        group = CLASSES[3]

    if source is PORT:
        origin = "clock port" if source_pin in clocks else "input port"
    else:
        origin = ORIGINS.get(design.kind(source), "logic gate")
    return group, origin


# Report

def main():
    started = time.monotonic()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout (final.def); the DEFs of the earlier stages "
                                       "are read from the same folder")
    parser.add_argument("--netlist", help="routed flat netlist of the layout, read for the connections "
                                          "instead of the DEF nets")
    parser.add_argument("--tech", required=True, help="tech.tcl that names the kit's Liberty files")
    parser.add_argument("--corner", default="ss", help="Liberty set of --tech (default ss)")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"],
                        help="clock ports, not counted as input ports (default clk ring_clk)")
    arguments = parser.parse_args()

    layout = Path(arguments.layout)
    files = [file for _, file in STAGE_DEFS]
    if layout.name not in files:
        fail(f"{layout}: not one of the stage DEFs {', '.join(files)}")
    stage_defs = [(stage, layout.parent / file) for stage, file in STAGE_DEFS[:files.index(layout.name) + 1]]
    for _, path in stage_defs:
        if not path.is_file():
            fail(f"{path}: no such DEF, and the stages cannot be told apart without it")

    # Stage that added each hold buffer
    components = area_breakdown.read_def(layout)
    holds = {name for name in components if HOLD.match(name)}
    if not holds:
        fail(f"{layout}: no hold buffers")
    added = {}
    for stage, path in stage_defs[:-1]:
        for name in area_breakdown.read_def(path):
            if name in holds:
                added.setdefault(name, stage)
    for name in holds - added.keys():
        added[name] = stage_defs[-1][0]

    # Connections
    liberty, _ = area_breakdown.read_tech(arguments.tech, arguments.corner)
    design = Design(area_breakdown.read_liberty(liberty), components)
    if arguments.netlist:
        read_netlist(arguments.netlist, design, holds)
    else:
        read_def_nets(layout, design)
    clocks = set(arguments.clocks)
    unknown = clocks - design.inputs
    if unknown:
        fail(f"clock ports {', '.join(sorted(unknown))} are not inputs of the design")

    table = defaultdict(Counter)
    origins = Counter()
    for hold in sorted(holds):
        group, origin = classify(design, hold, clocks)
        table[group][added[hold]] += 1
        origins[origin] += 1

    stages = [stage for stage, _ in STAGE_DEFS
              if stage in STAGE_TITLES or any(table[group][stage] for group in CLASSES)]
    header = ["class"] + [STAGE_TITLES.get(stage, stage) for stage in stages] + ["total"]
    rows = [[group] + [table[group][stage] for stage in stages] + [sum(table[group].values())]
            for group in CLASSES]
    rows.append(["total"] + [sum(row[position] for row in rows) for position in range(1, len(header))])
    lines = [header] + [[row[0]] + [f"{value:,}" for value in row[1:]] for row in rows]
    widths = [max(len(line[position]) for line in lines) for position in range(len(header))]
    print(f"Hold buffers of {layout} by class and the stage that added them")
    for line in lines:
        cells = [line[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(line[1:], widths[1:])]
        print("  ".join(cells))
    print("Drivers behind the hold buffers, through buffers and inverters: "
          + ", ".join(f"{origin} {count:,}" for origin, count in origins.most_common()) + ".")
    print(f"Connections from {arguments.netlist or layout}, stages from "
          f"{', '.join(path.name for _, path in stage_defs)}, {time.monotonic() - started:.0f} s.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
