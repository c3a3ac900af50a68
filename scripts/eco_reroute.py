#!/usr/bin/env python3
"""Which nets an ECO rerouted, why, and how far from the added cells."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"eco_reroute: ERROR {message}")
    sys.exit(1)


def read_def(path, wanted_prefix=None):
    """Cells (name -> master, x, y) and nets (name -> pins, route lines)."""
    cells = {}
    nets = {}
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
                match = COMPONENT.match(text)
                if match:
                    name, master, x, y = match.groups()
                    if wanted_prefix is None or name.startswith(wanted_prefix) or not master.startswith("FILLER"):
                        cells[name] = (master, int(x), int(y))
            else:
                head, _, routing = text.partition("+ ROUTED")
                name = head.split()[1]
                pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+ USE")[0])))
                lines = []
                for part in re.split(r"\n\s*NEW\s+", routing):
                    part = part.strip().rstrip(";").strip()
                    if part:
                        lines.append(" ".join(part.split()))
                nets[name] = (pins, tuple(sorted(lines)))
    if units is None or not nets:
        fail(f"{path}: no units or no nets")
    return units, cells, nets


def route_box(lines):
    xs = []
    ys = []
    for line in lines:
        last_x = last_y = None
        for x, y in POINT.findall(line):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            if x is None or y is None:
                continue
            xs.append(x)
            ys.append(y)
            last_x, last_y = x, y
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def box_distance(box, points, cell_size):
    """Distance from a box to the nearest point, in database units."""
    best = math.inf
    x0, y0, x1, y1 = box
    for px, py in points:
        dx = max(x0 - px - cell_size, 0, px - x1)
        dy = max(y0 - py - cell_size, 0, py - y1)
        best = min(best, math.hypot(dx, dy))
        if best == 0:
            break
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--route", required=True, help="DEF after the ECO's first routing stage")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--patch-log", required=True, help="log of the patch stage, with the nets it routes")
    parser.add_argument("--prefix", default="eco11_")
    parser.add_argument("--nets-out", help="file for the untouched rerouted nets")
    args = parser.parse_args()

    with open(args.patch_log) as log:
        listed = [line for line in log if re.match(r"eco: \d+ nets to route:", line)]
    if len(listed) != 1:
        fail(f"{args.patch_log}: {len(listed)} lists of nets to route, expected one")
    patched = set(listed[0].split(":", 2)[2].split())

    units, start_cells, start = read_def(args.start)
    _, _, routed = read_def(args.route)
    _, final_cells, final = read_def(args.final, args.prefix)
    added = [(x, y) for name, (master, x, y) in final_cells.items() if name.startswith(args.prefix)]
    if not added:
        fail(f"no cell named {args.prefix}* in {args.final}")

    # Every net whose wires or pins differ from the start, as the frozen check counts
    changed = [name for name, entry in final.items() if start.get(name) != entry]
    changed += [name for name in start if name not in final]
    kinds = Counter()
    untouched = []
    for name in changed:
        if name not in start:
            kinds["new net"] += 1
        elif name not in final:
            kinds["removed net"] += 1
        elif name in patched:
            kinds["pins changed by the patch"] += 1
        elif start[name][0] != final[name][0]:
            kinds["pins changed by the repair"] += 1
        elif name in routed and routed[name][1] != start[name][1]:
            kinds["wires moved at the first routing"] += 1
            untouched.append((name, "route"))
        else:
            kinds["wires moved by the repair's routing"] += 1
            untouched.append((name, "repair"))
    print(f"nets changed against the start: {len(changed)}")
    for kind, count in kinds.most_common():
        print(f"  {kind}: {count}")

    # Distance of each untouched net's wires from the nearest added cell
    cell_size = 1 * units
    reach = Counter()
    limits = [1, 3, 5, 10, 20, math.inf]
    rows = []
    for name, stage in untouched:
        box = route_box(final[name][1]) or route_box(start[name][1])
        distance = box_distance(box, added, cell_size) / units if box else math.inf
        for limit in limits:
            if distance <= limit:
                reach[limit] += 1
                break
        rows.append((distance, name, stage))
    print("untouched rerouted nets by distance of their wires from the nearest added cell:")
    low = 0
    for limit in limits:
        label = f"{low} to {limit} um" if limit != math.inf else f"over {low} um"
        print(f"  {label}: {reach[limit]}")
        low = limit
    if args.nets_out:
        with open(args.nets_out, "w") as out:
            for distance, name, stage in sorted(rows):
                out.write(f"{distance:.2f}\t{stage}\t{name}\n")

    # Extent of the added cells
    xs = [x for x, _ in added]
    ys = [y for _, y in added]
    print(f"added cells: {len(added)}, x {min(xs) / units:.1f} to {max(xs) / units:.1f} um, "
          f"y {min(ys) / units:.1f} to {max(ys) / units:.1f} um")


if __name__ == "__main__":
    main()
