#!/usr/bin/env python3
"""Hold the placed nqe and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import Counter, defaultdict

MACRO_COUNTS = {
    "fakeram_256x128": 8,
    "fakeregfile_128x64": 4,
    "fakeram7_64x256": 4,
    "fakeram7_128x64": 3,
    "fakeregfile_64x64": 4,
}
EDGE_GAP_UM = 15.0
HALO_UM = 2.0
CHANNEL_UM = 8.0
BACK_TO_BACK_UM = 1.0
# Cells and macros over the core after the clock tree, before fill: 62% within a point
UTILIZATION = (0.61, 0.63)
# Die width over height: about 1.6 to 1, long side east-west
ASPECT = (1.55, 1.65)
PIN_SIDES = [
    ("m_axi_", "west"), ("db_", "west"), ("irq_", "west"),
    ("cmd_", "east"), ("cpl_", "east"),
    ("ring_", "north"),
    ("clk", "south"), ("rst_n", "south"), ("scan_", "south"),
]
CHAINS = {"clk": 16, "ring_clk": 1}
ALLOWED_LAYERS = [f"M{index}" for index in range(1, 8)]


class Unreadable(Exception):
    pass


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not found:
        raise Unreadable(f"DEF has no {section} section")
    for statement in found.group(1).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def plain(name):
    return name.replace("\\", "")


def read_tech(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set tech\(([^)]+)\) (.*)$", line.strip())
            if found:
                values[found.group(1)] = found.group(2).strip("{}").split()
    for key in ("cell_lefs", "macro_lefs", "signal_layers", "clock_layers"):
        if key not in values:
            raise Unreadable(f"{path} has no tech({key})")
    return values


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("DEF lacks UNITS or a rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "scale": scale}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if not rows:
        raise Unreadable("DEF has no rows")
    design["core_origin"] = (min(int(row[0]) for row in rows) / scale, min(int(row[1]) for row in rows) / scale)
    design["site"] = int(rows[0][2]) / scale
    heights = sorted({int(row[1]) for row in rows})
    design["row_height"] = (heights[1] - heights[0]) / scale if len(heights) > 1 else None

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = plain(words[0]), words[1]
        place = None
        orient = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
                orient = words[at + 5]
                break
        components[name] = {"master": master, "place": place, "orient": orient,
                            "status": next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)}
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        name = plain(words[0])
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        pins[name] = {"layer": layer, "place": place, "direction": direction}
    design["pins"] = pins

    nets = {}
    layers_used = Counter()
    for words in statements(text, "NETS"):
        name = plain(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        nets[name] = connections
        for word in words[index:]:
            if re.fullmatch(r"M\d+|Pad", word):
                layers_used[word] += 1
    design["nets"] = nets
    design["net_layers"] = layers_used
    return design


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(design, sizes, misses):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    macros = {name: item for name, item in design["components"].items() if item["master"] in MACRO_COUNTS}
    counts = Counter(item["master"] for item in macros.values())
    for master, count in MACRO_COUNTS.items():
        if counts[master] != count:
            misses.append(f"macros: {counts[master]} of {master}, expected {count}")
    boxes = {}
    core_x, core_y = design["core_origin"]
    for name, item in sorted(macros.items()):
        if item["place"] is None or item["status"] not in ("FIXED", "FIRM"):
            misses.append(f"macro {name} is not placed and fixed")
            continue
        if item["orient"] not in ("N", "FN"):
            misses.append(f"macro {name} has orientation {item['orient']}; only R0 and MY keep the pins on a vertical edge")
        boxes[name] = box(item, sizes)
        x0, y0, x1, y1 = boxes[name]
        if x0 - die_x0 < EDGE_GAP_UM - 1e-6 or die_x1 - x1 < EDGE_GAP_UM - 1e-6:
            misses.append(f"macro {name} is {min(x0 - die_x0, die_x1 - x1):.2f} um from the west or east edge")
        if x0 < die_x0 or y0 < die_y0 or x1 > die_x1 or y1 > die_y1:
            misses.append(f"macro {name} leaves the die")
        site_steps = (x0 - core_x) / design["site"]
        if abs(site_steps - round(site_steps)) > 1e-3:
            misses.append(f"macro {name} is off the site grid at x {x0:.3f}")
        if design["row_height"]:
            row_steps = (y0 - core_y) / design["row_height"]
            if abs(row_steps - round(row_steps)) > 1e-3:
                misses.append(f"macro {name} is off the row grid at y {y0:.3f}")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                misses.append(f"macros {first} and {second} overlap")

    # Pins face a channel; the back faces the die or a macro back to back
    for name in names:
        x0, y0, x1, y1 = boxes[name]
        pins_east = macros[name]["orient"] == "FN"
        front, back = (x1, x0) if pins_east else (x0, x1)
        room = die_x1 - x1 if pins_east else x0 - die_x0
        for other in names:
            if other == name:
                continue
            ox0, oy0, ox1, oy1 = boxes[other]
            if oy0 >= y1 or oy1 <= y0:
                continue
            if pins_east and ox0 >= x1 - 1e-6:
                room = min(room, ox0 - x1)
            if not pins_east and ox1 <= x0 + 1e-6:
                room = min(room, x0 - ox1)
            gap_back = (x0 - ox1) if pins_east else (ox0 - x1)
            if -1e-6 <= gap_back <= BACK_TO_BACK_UM:
                other_east = macros[other]["orient"] == "FN"
                if other_east == pins_east:
                    misses.append(f"macro {other} behind {name} faces the same way, not back to back")
        if room < CHANNEL_UM - 1e-6:
            misses.append(f"macro {name} has {room:.2f} um in front of its pins, under the {CHANNEL_UM} um channel")

    # Keep-outs
    halos = {name: (x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM) for name, (x0, y0, x1, y1) in boxes.items()}
    inside = 0
    for name, item in design["components"].items():
        if item["master"] in MACRO_COUNTS:
            continue
        if item["place"] is None:
            misses.append(f"cell {name} is not placed")
            continue
        if item["master"] not in sizes:
            raise Unreadable(f"no LEF size for {item['master']}")
        cell = box(item, sizes)
        for halo in halos.values():
            if overlaps(cell, halo):
                inside += 1
                break
    if inside:
        misses.append(f"{inside} cells lie within {HALO_UM} um of a macro")
    return len(boxes)


def pin_side(place, die):
    x, y = place
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_pins(design, misses):
    for name, pin in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        wanted = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        if wanted is None:
            misses.append(f"pin {name} belongs to no interface")
            continue
        side = pin_side(pin["place"], design["die"])
        if side != wanted:
            misses.append(f"pin {name} is on the {side} edge, not the {wanted}")
        if pin["layer"] not in ALLOWED_LAYERS:
            misses.append(f"pin {name} is on {pin['layer']}, outside M1 to M7")
    return len(design["pins"])


def check_chains(design, misses):
    components = design["components"]
    scan = {name for name, item in components.items() if item["master"].startswith("SDF")}
    if not scan:
        misses.append("no scan flops")
        return {}
    by_pin = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            by_pin[connection] = net

    def clock_root(inst):
        for _ in range(32):
            master = components[inst]["master"]
            pin = "CLK" if master.startswith(("SDF", "ICG")) else "A"
            net = by_pin.get((inst, pin))
            if net is None:
                return None
            connections = design["nets"][net]
            ports = [pin_name for kind, pin_name in connections if kind == "PIN"]
            if ports:
                return ports[0]
            drivers = [(kind, pin_name) for kind, pin_name in connections
                       if kind != "PIN" and pin_name in ("GCLK", "Y")]
            if len(drivers) != 1:
                return None
            inst = drivers[0][0]
            if not components[inst]["master"].startswith(("ICG", "BUF", "INV", "CKINV")):
                return None
        return None

    # Repair buffers and inverts scan nets too, so a stitch is followed through
    # buffers and inverters to the scan inputs and ports behind them.
    def reached(net, depth=0):
        loads, ports = [], []
        if depth > 16:
            return loads, ports
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                ports.append(pin)
            elif pin == "SI" and inst in scan:
                loads.append(inst)
            elif pin == "A" and components[inst]["master"].startswith(("BUF", "INV", "HB")):
                after = by_pin.get((inst, "Y"))
                if after is not None:
                    more_loads, more_ports = reached(after, depth + 1)
                    loads += more_loads
                    ports += more_ports
        return loads, ports

    chains = {}
    seen = set()
    for chain in range(sum(CHAINS.values())):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ended = False
        while net is not None:
            loads, ports = reached(net)
            if len(loads) > 1:
                misses.append(f"chain {chain}: net {net} reaches {len(loads)} scan inputs")
                break
            if not loads:
                ended = f"scan_out[{chain}]" in ports
                break
            inst = loads[0]
            if inst in seen:
                misses.append(f"chain {chain}: {inst} is stitched twice")
                break
            seen.add(inst)
            order.append(inst)
            net = by_pin.get((inst, "QN"))
        if not ended:
            misses.append(f"chain {chain} does not end at scan_out[{chain}]")
        chains[chain] = order
    if len(seen) != len(scan):
        misses.append(f"{len(scan) - len(seen)} scan flops are on no chain")

    lengths = defaultdict(list)
    for chain, order in chains.items():
        if not order:
            misses.append(f"chain {chain} is empty")
            continue
        roots = {clock_root(inst) for inst in order}
        if len(roots) != 1 or None in roots:
            misses.append(f"chain {chain} has clocks {sorted(str(root) for root in roots)}, not one domain")
            continue
        root = roots.pop()
        lengths[root].append(len(order))
        for position, inst in enumerate(order):
            found = re.match(r"^(.*)\.stage_first(\[\d+\])?\$", inst)
            if not found:
                continue
            partner = f"{found.group(1)}.stage_last{found.group(2) or ''}$"
            if position == len(order) - 1:
                misses.append(f"chain {chain} ends on the first stage {inst}")
            elif not order[position + 1].startswith(partner):
                misses.append(f"chain {chain}: {inst} is not followed by its last stage")
    for domain, count in CHAINS.items():
        found = lengths.get(domain, [])
        if len(found) != count:
            misses.append(f"{len(found)} chains on {domain}, expected {count}")
        elif max(found) - min(found) > max(2, 0.01 * max(found)):
            misses.append(f"chains on {domain} are unbalanced: {min(found)} to {max(found)} flops")
    for domain in lengths:
        if domain not in CHAINS:
            misses.append(f"chains on {domain}, which should have none")
    return {domain: found for domain, found in lengths.items()}


def check_layers(tech, design, misses):
    for key in ("signal_layers", "clock_layers"):
        low, _, high = tech[key][0].partition("-")
        for layer in (low, high):
            if layer not in ALLOWED_LAYERS:
                misses.append(f"tech({key}) reaches {layer}, outside M1 to M7")
    for layer, count in design["net_layers"].items():
        if layer not in ALLOWED_LAYERS:
            misses.append(f"{count} signal net statements use {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design as DEF")
    parser.add_argument("--report", required=True, help="clock tree stage report (key value lines)")
    parser.add_argument("--tech", required=True, help="tech.tcl of the technology set-up")
    parser.add_argument("--chains", help="the stitch's own chain list, printed for reference")
    arguments = parser.parse_args()

    misses = []
    try:
        tech = read_tech(arguments.tech)
        sizes = read_sizes(tech["cell_lefs"] + tech["macro_lefs"])
        design = read_def(arguments.def_file)
        with open(arguments.report) as handle:
            report = dict(line.split() for line in handle if line.strip())
        if "utilization" not in report:
            raise Unreadable(f"{arguments.report} has no utilization")
        utilization = float(report["utilization"])
        macros = check_macros(design, sizes, misses)
        pins = check_pins(design, misses)
        lengths = check_chains(design, misses)
        check_layers(tech, design, misses)
    except (OSError, ValueError, KeyError, IndexError, Unreadable) as error:
        print(f"check_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        misses.append(f"utilization {utilization:.3f} is outside {UTILIZATION[0]} to {UTILIZATION[1]}")
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    aspect = die_width / die_height
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        misses.append(f"die {die_width:.3f} x {die_height:.3f} um is {aspect:.3f} to 1 (width over height), "
                      f"outside {ASPECT[0]} to {ASPECT[1]}")

    print(f"check_floorplan: die {die_width:.3f} x {die_height:.3f} um, {aspect:.3f} to 1, "
          f"utilization {utilization:.3f}, {macros} macros, {pins} pins, "
          + ", ".join(f"{len(found)} chains on {domain} ({min(found)} to {max(found)} flops)"
                      for domain, found in sorted(lengths.items())))
    for miss in misses:
        print(f"check_floorplan: MISS {miss}")
    if misses:
        print(f"check_floorplan: {len(misses)} misses")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
