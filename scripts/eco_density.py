#!/usr/bin/env python3
"""Cell, pin and wire density where an ECO put its cells, against the layout it started from."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
SPACERS = ("FILLER", "DECAP")


def fail(message):
    print(f"eco_density: ERROR {message}")
    sys.exit(1)


def cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, units_wanted=True):
    """Placed cells, net pins and routed wire segments of a DEF."""
    cells = {}
    pins = []
    wires = []
    units = None
    section = None
    entry = []
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)", text, re.S)
                if match:
                    cells[match[1]] = (match[2], int(match[3]), int(match[4]))
            else:
                head, _, routing = text.partition("+ ROUTED")
                pins.extend(inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+ USE")[0])
                            if inst != "PIN")
                for part in re.split(r"\n\s*NEW\s+", routing):
                    match = re.match(r"\s*(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)", part)
                    if match:
                        layer, x0, y0, x1, y1 = match.groups()
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        wires.append((layer, int(x0), int(y0), int(x1), int(y1)))
    if units is None or not cells:
        fail(f"{path}: no units or no components")
    return units, cells, pins, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF of the ECO after legalization")
    parser.add_argument("--markers", required=True, help="router report of the ECO's first pass")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    units, start_cells, start_pins, start_wires = read_def(args.start)
    _, eco_cells, eco_pins, _ = read_def(args.eco)
    edge = args.bin * units

    def bin_of(x, y):
        return int(x // edge), int(y // edge)

    def occupancy(cells):
        area = defaultdict(float)
        for master, x, y in cells.values():
            if master.startswith(SPACERS) or master not in sizes:
                continue
            width, height = sizes[master]
            if width * height > 4 * args.bin * args.bin:
                continue
            area[bin_of(x, y)] += width * height
        return area

    def pin_count(cells, pins):
        count = defaultdict(int)
        for inst in pins:
            inst = inst.replace("\\", "")
            entry = cells.get(inst)
            if entry:
                count[bin_of(entry[1], entry[2])] += 1
        return count

    start_area = occupancy(start_cells)
    eco_area = occupancy(eco_cells)
    start_pin_count = pin_count({k.replace("\\", ""): v for k, v in start_cells.items()}, start_pins)
    eco_pin_count = pin_count({k.replace("\\", ""): v for k, v in eco_cells.items()}, eco_pins)

    # Wire use of the start layout by layer, as a share of the tracks of a bin
    use = defaultdict(float)
    for layer, x0, y0, x1, y1 in start_wires:
        if layer not in PITCH_UM:
            continue
        length = (abs(x1 - x0) + abs(y1 - y0)) / units
        use[(layer, bin_of((x0 + x1) / 2, (y0 + y1) / 2))] += length
    tracks = {layer: args.bin / pitch * args.bin for layer, pitch in PITCH_UM.items()}

    # Markers of the first pass
    markers = defaultdict(int)
    marker_text = Path(args.markers).read_text()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", marker_text)
    if not boxes and "violation type" in marker_text:
        fail(f"{args.markers}: markers without boxes")
    for x0, y0, x1, y1 in boxes:
        markers[bin_of((float(x0) + float(x1)) / 2 * units, (float(y0) + float(y1)) / 2 * units)] += 1

    added = defaultdict(int)
    for name, (master, x, y) in eco_cells.items():
        if name.startswith(args.prefix):
            added[bin_of(x, y)] += 1
    if not added:
        fail(f"no cell named {args.prefix}* in {args.eco}")

    bin_area = args.bin * args.bin
    die_bins = {b for b in start_area}

    def mean(values):
        values = list(values)
        return sum(values) / len(values) if values else 0.0

    print(f"bins of {args.bin:g} um: {len(added)} hold added cells, {len(markers)} hold first-pass markers "
          f"({sum(markers.values())} markers, {sum(markers[b] for b in added)} of them in bins with added cells)")
    print(f"cell utilization, die mean of bins with cells: {mean(a / bin_area for a in start_area.values()):.1%} before")
    print(f"cell utilization in bins with added cells: {mean(start_area[b] / bin_area for b in added):.1%} before, "
          f"{mean(eco_area[b] / bin_area for b in added):.1%} after")
    print(f"pins per um2, die mean: {mean(c / bin_area for c in start_pin_count.values()):.2f} before; "
          f"in bins with added cells: {mean(start_pin_count[b] / bin_area for b in added):.2f} before, "
          f"{mean(eco_pin_count[b] / bin_area for b in added):.2f} after")
    for layer in PITCH_UM:
        die_use = mean(use[(layer, b)] / tracks[layer] for b in die_bins)
        patch_use = mean(use[(layer, b)] / tracks[layer] for b in added)
        print(f"start wire use of {layer} tracks: die {die_use:.1%}, bins with added cells {patch_use:.1%}")
    print("bins with the most markers:")
    print("  x um     y um     markers  added  util before  util after  pins/um2 before  after  M2 use  M3 use")
    for b, count in sorted(markers.items(), key=lambda item: -item[1])[:12]:
        print(f"  {b[0] * args.bin:6.1f}  {b[1] * args.bin:6.1f}  {count:8d}  {added[b]:5d}  "
              f"{start_area[b] / bin_area:11.1%}  {eco_area[b] / bin_area:10.1%}  "
              f"{start_pin_count[b] / bin_area:15.2f}  {eco_pin_count[b] / bin_area:5.2f}  "
              f"{use[('M2', b)] / tracks['M2']:6.1%}  {use[('M3', b)] / tracks['M3']:6.1%}")


if __name__ == "__main__":
    main()
