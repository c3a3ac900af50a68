#!/usr/bin/env python3
"""Cells per unit of nqe from the synthesis cell-usage report."""

import argparse
import re
import sys

MACRO = re.compile(r"^(fakeram|fakeregfile)")
HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+cells$")
CELL = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+(\S+)$")


def parse(path):
    modules = {}
    name = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    name = None
                    continue
                modules[name] = {"cells": 0, "area": 0.0, "macros": 0, "subs": {}, "seen": False}
                continue
            if name is None:
                continue
            module = modules[name]
            if CELLS.match(line):
                module["seen"] = True
                continue
            cell = CELL.match(line)
            if cell:
                count, area, kind = int(cell.group(1)), float(cell.group(2)), cell.group(3)
                if MACRO.match(kind):
                    module["macros"] += count
                else:
                    module["cells"] += count
                module["area"] += area
                continue
            sub = SUBMODULE.match(line)
            if sub and sub.group(2) not in ("submodules", "ports", "port"):
                module["subs"][sub.group(2)] = int(sub.group(1))
    return modules


def totals(modules, name, seen=()):
    if name not in modules:
        raise KeyError(f"module {name} is used but not reported")
    if name in seen:
        raise ValueError(f"module {name} contains itself")
    module = modules[name]
    cells, macros, area = module["cells"], module["macros"], module["area"]
    for sub, count in module["subs"].items():
        sub_cells, sub_macros, sub_area = totals(modules, sub, seen + (name,))
        cells += count * sub_cells
        macros += count * sub_macros
        area += count * sub_area
    return cells, macros, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="cell_usage.rpt of synthesis")
    parser.add_argument("--top", default="nqe")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.report)
    except OSError as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 1
    if arguments.top not in modules or not modules[arguments.top]["seen"]:
        print(f"cell_count: no section for {arguments.top} in {arguments.report}", file=sys.stderr)
        return 1
    top = modules[arguments.top]
    if not top["subs"]:
        print(f"cell_count: {arguments.top} has no units in {arguments.report}", file=sys.stderr)
        return 1

    # Variants of one module (name$1) count as one unit
    rows = {}
    try:
        for unit, count in top["subs"].items():
            cells, macros, area = totals(modules, unit)
            row = rows.setdefault(unit.split("$")[0], [0, 0, 0, 0.0])
            for index, value in enumerate((count, cells * count, macros * count, area * count)):
                row[index] += value
        all_cells, all_macros, all_area = totals(modules, arguments.top)
    except (KeyError, ValueError) as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 1

    print(f"{'unit':28s} {'instances':>9s} {'cells':>9s} {'macros':>6s} {'area_um2':>11s}")
    for unit, (count, cells, macros, area) in sorted(rows.items()):
        print(f"{unit:28s} {count:9d} {cells:9d} {macros:6d} {area:11.1f}")
    print(f"{'(top level)':28s} {1:9d} {top['cells']:9d} {top['macros']:6d} {top['area']:11.1f}")
    print(f"{'total':28s} {'':9s} {all_cells:9d} {all_macros:6d} {all_area:11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
