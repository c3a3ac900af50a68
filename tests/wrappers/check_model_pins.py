#!/usr/bin/env python3
"""Compare the ports of a behavioural model with the pins of a macro's LEF or a cell's Liberty view."""

import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def add_pin(pins, name, direction):
    base, _, index = name.partition("[")
    width, directions = pins.get(base, (0, set()))
    if index:
        width = max(width, int(index.rstrip("]")) + 1)
    else:
        width = 1
    pins[base] = (width, directions | {direction.lower()})


def lef_pins(path, cell):
    pins = {}
    inside = False
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", cell]:
            inside = True
        elif inside and words[:2] == ["END", cell]:
            break
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
        elif inside and pin and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif inside and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pin = None
        elif inside and pin and words[:2] == ["END", pin]:
            add_pin(pins, pin, direction)
            pin = None
    return pins


def liberty_pins(path, cell):
    text = Path(path).read_text()
    start = re.search(r"\bcell\s*\(\s*" + re.escape(cell) + r"\s*\)\s*\{", text)
    if not start:
        return {}
    depth = 0
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    pins = {}
    body = text[start.end():end]
    if re.search(r"\bbus\s*\(", body):
        sys.exit(f"{path}: bus pins of {cell} are not read, compare its LEF instead")
    for name, direction in re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", body, re.S):
        if direction != "internal":
            add_pin(pins, name, direction)
    return pins


def port_width(type_name):
    match = re.fullmatch(r"(?:logic|bit|reg|wire)?(?:\[(\d+):(\d+)\])?", type_name)
    if not match:
        return None
    if match[1] is None:
        return 1
    return abs(int(match[1]) - int(match[2])) + 1


def model_ports(path, cell):
    # The models carry checks that only a simulator runs, so the netlist step of read_slang
    # stops on them. The syntax tree after elaboration still holds each port with its type.
    directions = {"In": "input", "Out": "output", "InOut": "inout"}
    with tempfile.TemporaryDirectory() as scratch:
        log = Path(scratch) / "read.log"
        command = ["yosys", "-q", "-l", str(log), "-p",
                   f"read_slang --ast-compilation-only --dump-ast --top {cell} {path}"]
        try:
            run = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            sys.exit(f"yosys could not run: {error}")
        if run.returncode != 0:
            messages = log.read_text().partition("Executing SLANG frontend.")[2] if log.exists() else ""
            sys.exit(f"yosys could not read {path}:{messages}{run.stderr}")
    try:
        tree = json.loads(run.stdout)
    except json.JSONDecodeError as error:
        sys.exit(f"{path}: syntax tree not readable ({error})")

    ports = {}
    for member in tree["members"]:
        if member["kind"] != "Instance" or member["name"] != cell:
            continue
        for port in member["body"]["members"]:
            if port["kind"] != "Port":
                continue
            width = port_width(port["type"].replace(" ", ""))
            if width is None or port["direction"] not in directions:
                sys.exit(f"{path}: port {port['name']} of type {port['type']}, "
                         f"direction {port['direction']} is not read")
            ports[port["name"]] = (width, {directions[port["direction"]]})
    if not ports:
        sys.exit(f"{path} has no module {cell} with ports")
    return ports


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_model_pins.py MODEL.sv VIEW.lef|VIEW.lib")
    model, view = sys.argv[1:]
    cell = Path(model).stem
    pins = lef_pins(view, cell) if view.endswith(".lef") else liberty_pins(view, cell)
    if not pins:
        sys.exit(f"{view} has no pins for {cell}")
    ports = model_ports(model, cell)

    faults = []
    for name in sorted(pins.keys() | ports.keys()):
        if name not in ports:
            faults.append(f"{name}: pin of the view, missing from the model")
        elif name not in pins:
            faults.append(f"{name}: port of the model, missing from the view")
        elif pins[name] != ports[name]:
            faults.append(f"{name}: view {pins[name][0]} bits {sorted(pins[name][1])}, "
                          f"model {ports[name][0]} bits {sorted(ports[name][1])}")
    for fault in faults:
        print(f"{cell}: {fault}")
    if faults:
        sys.exit(1)
    print(f"{cell}: {len(pins)} pins match {Path(view).name}")


if __name__ == "__main__":
    main()
