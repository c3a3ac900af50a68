#!/usr/bin/env python3
"""Outline, pin map, supply straps and bump pads of nqe from a DEF, as reStructuredText."""

import argparse
import re
import shlex
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_sources import COLUMN, PAD, PITCH, ROWS  # noqa: E402

# Interfaces by port name, first match wins
INTERFACES = [
    ("m_axi_ar", "AXI read address"),
    ("m_axi_r", "AXI read data"),
    ("m_axi_aw", "AXI write address"),
    ("m_axi_w", "AXI write data"),
    ("m_axi_b", "AXI write response"),
    ("db_", "Doorbells"),
    ("irq_", "Interrupts"),
    ("cmd_", "Commands"),
    ("cpl_", "Completions"),
    ("ring_", "Register ring"),
    ("clk", "Core clock and reset"),
    ("rst_n", "Core clock and reset"),
    ("scan_", "Scan"),
]
SIDES = ("west", "north", "east", "south")
SUPPLIES = ("VDD", "VSS")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
EDGE_TOLERANCE = 1.0


class Unusable(Exception):
    pass


def interface_of(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return name
    raise Unusable(f"port {port} belongs to no interface of the pin map")


def read_def(path):
    layout = {"units": None, "die": None, "rows": [], "macros": [], "pins": None, "declared": 0}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                elif words[0] == "ROW":
                    layout["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    if section == "PINS":
                        layout["pins"] = []
                        layout["declared"] = int(words[1])
                continue
            if words[0] == "END" and words[1] == section:
                if section == "PINS":
                    break
                section = None
                continue

            # Statements run over several lines and end with a semicolon
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                macro = component(statement)
                if macro:
                    layout["macros"].append(macro)
            else:
                layout["pins"].append(statement)
            statement = []
    return layout


def component(words):
    if len(words) < 3 or words[0] != "-" or STANDARD_CELL.search(words[2]):
        return None
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            return words[1].replace("\\", ""), words[2], x, y, orientation
    raise Unusable(f"macro {words[1]} is not placed")


def pin(words, units):
    name = words[1].replace("\\", "")
    text = " ".join(words)
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    shapes = re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not place or not shapes:
        raise Unusable(f"pin {name} has no placed shape")
    if place.group(3) != "N":
        raise Unusable(f"pin {name} is placed in {place.group(3)}; only N is read")
    x, y = int(place.group(1)), int(place.group(2))
    boxes = [(layer, (x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units)
             for layer, x0, y0, x1, y1 in shapes]
    return {
        "name": name,
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "boxes": boxes,
    }


def side_of(box, die):
    _, x0, y0, x1, y1 = box
    left, bottom, right, top = die
    distances = (("west", x0 - left), ("east", right - x1), ("south", y0 - bottom), ("north", top - y1))
    found = [side for side, distance in distances if distance <= EDGE_TOLERANCE]
    if len(found) != 1:
        return None
    return found[0]


def bus_and_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def signal_rows(pins, die):
    buses = defaultdict(list)
    for item in pins:
        box = item["boxes"][0]
        side = side_of(box, die)
        if side is None:
            raise Unusable(f"pin {item['name']} at ({box[1]:.3f}, {box[2]:.3f}) um is on no single edge")
        along = (box[2] + box[4]) / 2 if side in ("west", "east") else (box[1] + box[3]) / 2
        bus, bit = bus_and_bit(item["name"])
        buses[bus].append((along, bit, side, box[0], item["direction"]))

    rows = []
    for bus, members in buses.items():
        members.sort()
        sides = {member[2] for member in members}
        layers = {member[3] for member in members}
        directions = {member[4] for member in members}
        if len(sides) != 1 or len(layers) != 1:
            raise Unusable(f"the pins of {bus} lie on more than one edge or layer")
        steps = [round(b[0] - a[0], 3) for a, b in zip(members, members[1:])]
        if not steps:
            pitch = "-"
        elif min(steps) == max(steps):
            pitch = number(steps[0])
        else:
            pitch = f"{number(min(steps))} to {number(max(steps))}"
        bits = [member[1] for member in members]
        if bits[0] is None:
            order, label = "-", f"``{bus}``"
        else:
            label = f"``{bus}[{max(bits)}:{min(bits)}]``"
            monotonic = bits in (sorted(bits), sorted(bits, reverse=True))
            order = f"{bits[0]} to {bits[-1]}" if monotonic else "not in bit order"
        rows.append((SIDES.index(sides.pop()), members[0][0], [
            None, interface_of(bus), label, str(len(members)), "/".join(sorted(directions)), layers.pop(),
            number(members[0][0]), number(members[-1][0]), pitch, order]))
    rows.sort(key=lambda row: (row[0], row[1]))
    for side, _, cells in rows:
        cells[0] = SIDES[side]
    return [cells for _, _, cells in rows]


def supply_rows(supplies, die):
    rows = []
    straps = {}
    for net in SUPPLIES:
        if net not in supplies:
            raise Unusable(f"no supply pin {net}")
        boxes = supplies[net]["boxes"]
        layers = {box[0] for box in boxes}
        vertical = [box for box in boxes if box[4] - box[2] > box[3] - box[1]]
        if len(layers) != 1 or len(vertical) != len(boxes):
            raise Unusable(f"supply pin {net} is not a set of vertical straps on one layer")
        centres = sorted((box[1] + box[3]) / 2 for box in boxes)
        widths = {round(box[3] - box[1], 3) for box in boxes}
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        low = min(box[2] for box in boxes)
        high = max(box[4] for box in boxes)
        straps[net] = [((box[1] + box[3]) / 2, box[1], box[3], box[2], box[4]) for box in boxes]
        rows.append([f"``{net}``", layers.pop(), str(len(boxes)), " or ".join(number(w) for w in sorted(widths)),
                     " or ".join(number(s, 2) for s in sorted(steps)) or "-",
                     number(centres[0]), number(centres[-1]), f"{number(low)} to {number(high)}"])
    return rows, straps


def pad_rows(straps, die):
    left, bottom, right, top = die
    columns = []
    x = COLUMN
    while x <= right - left:
        columns.append(x)
        x += PITCH
    rows = []
    for net, first in ROWS.items():
        pad_ys = []
        y = first
        while y <= top - bottom:
            pad_ys.append(y)
            y += PITCH
        counts = []
        for centre_y in pad_ys:
            for centre_x in columns:
                under = [strap for strap in straps[net] if abs(strap[0] - centre_x) <= PAD / 2
                         and strap[3] <= centre_y + PAD / 2 and strap[4] >= centre_y - PAD / 2]
                if not under:
                    raise Unusable(f"the {net} pad at ({centre_x:.1f}, {centre_y:.1f}) um covers no M9 strap of {net}")
                counts.append(len(under))
        rows.append([f"``{net}``", ", ".join(f"{value:g}" for value in columns),
                     ", ".join(f"{value:g}" for value in pad_ys), str(len(columns) * len(pad_ys)),
                     str(min(counts)) if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("--run", required=True, help="run that built the layout, named in every table")
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file)
        units = layout["units"]
        if not units:
            raise Unusable("no UNITS DISTANCE MICRONS")
        if not layout["die"] or len(layout["die"]) != 4:
            raise Unusable("DIEAREA is missing or not a rectangle")
        die = [value / units for value in layout["die"]]
        if not layout["pins"]:
            raise Unusable("no PINS section, or no pin in it")
        if len(layout["pins"]) != layout["declared"]:
            raise Unusable(f"PINS declares {layout['declared']} pins and holds {len(layout['pins'])}")
        if not layout["rows"]:
            raise Unusable("no cell rows")
        pins = [pin(words, units) for words in layout["pins"] if words and words[0] == "-"]
        supplies = {item["name"]: item for item in pins if item["use"] in ("POWER", "GROUND")}
        signals = [item for item in pins if item["use"] not in ("POWER", "GROUND")]
        if not signals:
            raise Unusable("no signal pin")
        pin_table = signal_rows(signals, die)
        supply_table, straps = supply_rows(supplies, die)
        pad_table = pad_rows(straps, die)
    except (OSError, ValueError, IndexError, Unusable) as error:
        print(f"pin_map: {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    # Core from the rows: origin, sites along, site step, and the row pitch
    row_x = [float(words[3]) / units for words in layout["rows"]]
    row_y = sorted({float(words[4]) / units for words in layout["rows"]})
    row_end = [(float(words[3]) + int(words[7]) * float(words[11])) / units for words in layout["rows"]]
    row_height = min(b - a for a, b in zip(row_y, row_y[1:])) if len(row_y) > 1 else 0.0
    core = (min(row_x), row_y[0], max(row_end), row_y[-1] + row_height)
    width, height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    layers = defaultdict(set)
    for item in signals:
        layer, x0, y0, x1, y1 = item["boxes"][0]
        layers[layer].add(f"{x1 - x0:.3f} by {y1 - y0:.3f} um")

    run = f"run {arguments.run}"
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/pin_map.py"] + sys.argv[1:])
    lines = [f".. Generated by {command}; do not edit.", ""]

    lines += ["Outline", "~~~~~~~", ""]
    lines += paragraph(f"The figures below are read from the DEF of {run}. Coordinates are in um from the "
                       "block's south-west corner, with the block in R0.")
    lines += table(f"Outline ({run})", ["Figure", "Value"], [
        ["Die", f"{number(width)} by {number(height)} um, {number(width * height, 1)} um2, "
                f"{width / height:.2f} to 1"],
        ["Core (cell rows)", f"{number(core[0])} to {number(core[2])} by {number(core[1])} to {number(core[3])} um, "
                             f"{number(core_width * core_height, 1)} um2"],
        ["Cell rows", f"{len(row_y)} rows of {number(row_height)} um"],
        ["Macros", str(len(layout["macros"]))],
        ["Signal pins", f"{len(signals):,}, " + ", ".join(
            f"{layer} {' or '.join(sorted(sizes))}" for layer, sizes in sorted(layers.items()))],
    ])

    lines += ["Signal pins", "~~~~~~~~~~~", ""]
    lines += paragraph("Each row is one port or bus. Positions are the pin centres along the edge, from south "
                       "to north on the west and east edges and from west to east on the north and south edges. "
                       "The order gives the bit at the first position and the bit at the last.")
    lines += table(f"Pin map ({run})",
                   ["Edge", "Interface", "Port", "Pins", "Dir", "Layer", "First (um)", "Last (um)", "Pitch (um)",
                    "Order"], pin_table, widths=[6, 14, 20, 5, 6, 6, 9, 9, 9, 10])

    lines += ["Supply pins", "~~~~~~~~~~~", ""]
    lines += table(f"Supply straps ({run})",
                   ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)", "Last x (um)", "y (um)"],
                   supply_table)
    lines += paragraph(f"The bump pads assumed by the IR-drop analysis stand on a {PITCH:g} um pitch for each "
                       f"rail and are about {PAD:g} um square. The table gives their centres, and every pad "
                       "covers at least one strap of its net.")
    lines += table(f"Bump pads over the block ({run})",
                   ["Net", "Columns, x (um)", "Rows, y (um)", "Pads", "Straps under a pad"], pad_table)

    lines += ["Macros", "~~~~~~", ""]
    macro_rows = [[f"``{name}``", master, f"{number(x / units)}, {number(y / units)}", orientation]
                  for name, master, x, y, orientation in sorted(layout["macros"], key=lambda m: (m[1], m[0]))]
    lines += table(f"Macro origins ({run})", ["Instance", "Macro", "Origin (um)", "Orientation"], macro_rows)

    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
