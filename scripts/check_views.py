#!/usr/bin/env python3
"""Judge the read-back of the hand-off views: the load log, and the model's port timing against the flat block's."""

import argparse
import collections
import re
import sys

FIELDS = ("port", "direction", "edge", "check", "clock", "figure_ps", "macro")


def read_table(file_name, failures):
    table = {}
    try:
        with open(file_name) as source:
            header = source.readline().split()
            if tuple(header) != FIELDS:
                failures.append(f"{file_name}: header {' '.join(header)}")
                return table
            for number, line in enumerate(source, 2):
                fields = line.split()
                if len(fields) != len(FIELDS):
                    failures.append(f"{file_name}:{number}: unparsed line")
                    continue
                row = dict(zip(FIELDS, fields))
                table[(row["port"], row["edge"], row["check"])] = row
    except OSError as error:
        failures.append(str(error))
    if not table:
        failures.append(f"{file_name}: no port timing")
    return table


def check_load(file_name, ports, failures):
    try:
        lines = open(file_name).read().splitlines()
    except OSError as error:
        failures.append(str(error))
        return
    for line in lines:
        if re.match(r"\[(WARNING|ERROR)|Error|Warning", line):
            failures.append(f"load: {line}")
    summary = {}
    for line in lines:
        if line.startswith("load: "):
            words = line.split()
            size = 4 if words[2] == "supply" else 3
            summary[" ".join(words[1:size])] = words[size:]
    for supply in ("VDD", "VSS"):
        layers = summary.get(f"lef supply {supply}", ["?", "?"])[1]
        if layers != "M9":
            failures.append(f"load: supply pin {supply} on {layers}, not M9")
    signal_pins = summary.get("lef signal_pins", ["0"])[0]
    if int(signal_pins) != ports:
        failures.append(f"load: {signal_pins} signal pins in the LEF, {ports} ports in the netlist")
    for corner in ("ss", "tt", "ff"):
        if f"lib {corner}" not in summary:
            failures.append(f"load: no model of {corner} read")
    if "lef obstructions" not in summary:
        failures.append("load: no obstructions in the LEF")
    else:
        print("load: " + " ".join(lines[[line.startswith("load: lef size") for line in lines].index(True)].split()[1:]))
        print(f"load: {signal_pins} signal pins, VDD and VSS on M9, three models read, no warning")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load-log", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "BLOCK", "MODEL"), required=True,
                        help="corner, flat port timing of the block, port timing of the model in the wrapper")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--listed", default="", help="ports reported but not judged, comma-separated")
    args = parser.parse_args()

    failures = []
    listed = set(filter(None, args.listed.split(",")))
    rows = []
    for corner, block_file, model_file in args.corner:
        block = read_table(block_file, failures)
        model = read_table(model_file, failures)
        if not block or not model:
            continue
        for key in sorted(set(block) | set(model)):
            if key not in block or key not in model:
                failures.append(f"{corner}: {' '.join(key)} only in {'block' if key in block else 'model'}")
                continue
            flat, wrapped = block[key], model[key]
            if (flat["figure_ps"] == "-") != (wrapped["figure_ps"] == "-"):
                failures.append(f"{corner}: {' '.join(key)} timed in one view only ({flat['figure_ps']}, {wrapped['figure_ps']})")
                continue
            if flat["figure_ps"] == "-":
                continue
            if flat["clock"] != wrapped["clock"]:
                failures.append(f"{corner}: {' '.join(key)} clock {flat['clock']} against {wrapped['clock']}")
            rows.append((corner, key, float(flat["figure_ps"]), float(wrapped["figure_ps"])))
        ports = len({key[0] for key in block}) + 2

    check_load(args.load_log, ports if rows else 0, failures)

    groups = collections.OrderedDict()
    for corner, key, flat, wrapped in rows:
        group = groups.setdefault((corner, key[2], key[0] in listed), [])
        group.append((wrapped - flat, key, flat, wrapped))
    print(f"{'corner':6} {'check':6} {'figures':>7} {'worst_ps':>9}  port")
    for (corner, check, is_listed), group in groups.items():
        difference, key, flat, wrapped = max(group, key=lambda item: abs(item[0]))
        note = f" (listed: flat {flat:.1f}, model {wrapped:.1f})" if is_listed else ""
        print(f"{corner:6} {check:6} {len(group):7d} {difference:+9.2f}  {key[0]} {key[1]}{note}")
        if not is_listed:
            failures += [f"{corner}: {' '.join(item[1])} differs by {item[0]:+.2f} ps (flat {item[2]:.2f}, model {item[3]:.2f})"
                         for item in group if abs(item[0]) > args.tolerance]

    judged = [row for row in rows if row[1][0] not in listed]
    worst = max((abs(wrapped - flat) for _, _, flat, wrapped in judged), default=float("nan"))
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL ... {len(failures) - 40} more")
    print(f"views-check: {len(judged)} figures compared at a tolerance of {args.tolerance} ps, worst {worst:.2f} ps, "
          f"{len(rows) - len(judged)} listed, {len(failures)} failures")
    return 1 if failures or not judged else 0


if __name__ == "__main__":
    sys.exit(main())
