#!/usr/bin/env python3
"""Read the hand-off GDS back and compare its top cell, outline, macros, layers, cells and routes with the final DEF."""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

# DEF orientation to KLayout's rotation and mirror code
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FS": db.Trans.M0, "FW": db.Trans.M45, "FN": db.Trans.M90, "FE": db.Trans.M135,
}


def read_tech(path):
    tech = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^set tech\(([\w,]+)\) (?:\{(.*)\}|(\S+))$", line)
        if found:
            tech[found.group(1)] = (found.group(2) if found.group(2) is not None else found.group(3)).split()
    for key in ("platform", "cell_lefs", "macros", "macro_lefs", "signal_layers", "power_layers"):
        if key not in tech:
            raise ValueError(f"{path} has no tech({key})")
    return tech


def read_sizes(lefs, macros):
    """Sizes in microns of every cell of the LEF files, each of which must have its origin at the lower left."""
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ValueError(f"{lef}: cell {name} has ORIGIN {words[1]} {words[2]}")
            elif words == ["END", name]:
                name = None
    missing = sorted(set(macros) - set(sizes))
    if missing:
        raise ValueError(f"no SIZE in the macro LEFs for {', '.join(missing)}")
    return sizes


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE_TOKEN = re.compile(r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\([^)]*\)|\S+")
ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Design:
    """What the GDS is compared with: outline, components and the routes of the nets and special nets."""

    def __init__(self):
        self.units = None
        self.die = None
        self.components = []
        self.wires = collections.Counter()
        self.vias = collections.Counter()


def read_components(source, design):
    statement = ""
    for line in source:
        if line.startswith("END COMPONENTS"):
            return
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s", statement)
        where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        statement = ""
        if found:
            name, master = found.groups()
            place = (int(where.group(1)), int(where.group(2)), where.group(3)) if where else None
            design.components.append((name, master, place))


def read_routes(source, design, section):
    """Count the wire segments and patches of each layer and the vias of each name."""
    layer = None
    previous = None
    expect_layer = False
    for line in source:
        if line.startswith("END " + section):
            return
        for token in ROUTE_TOKEN.findall(line):
            if expect_layer:
                layer, previous, expect_layer = token, None, False
                continue
            if token in ("-", ";"):
                layer = None
            elif token == "NEW" or (token in ROUTE_START and previous == "+"):
                expect_layer = True
            elif layer is not None and token.startswith("("):
                if previous == "point":
                    design.wires[layer] += 1
                previous = "point"
                continue
            elif layer is not None and token.startswith("RECT"):
                design.wires[layer] += 1
            elif layer is not None and previous == "point" and token[0].isalpha() and token != "MASK":
                design.vias[token] += 1
            previous = "+" if token == "+" else None


def read_def(path):
    design = Design()
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                design.die = [(int(x), int(y)) for x, y in POINT.findall(line)]
            elif words[:1] == ["COMPONENTS"]:
                read_components(source, design)
            elif words[:1] in (["NETS"], ["SPECIALNETS"]):
                read_routes(source, design, words[0])
    if design.units is None or design.die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if len(design.die) == 2:
        (x0, y0), (x1, y1) = design.die
        design.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return design


def expected_placement(master, x, y, orientation, sizes, units):
    """Orientation code and origin, in DEF units, that put a macro's oriented box at its DEF location."""
    width, height = (round(value * units) for value in sizes[master])
    rotation = ORIENTATIONS[orientation]
    box = rotation * db.Box(0, 0, width, height)
    return rotation.rot, x - box.left, y - box.bottom


def def_location(master, code, x, y, sizes, units):
    """DEF orientation and location of a cell that the GDS places with this orientation code and origin."""
    orientation = next(name for name, rotation in ORIENTATIONS.items() if rotation.rot == code)
    if master not in sizes:
        return f"code {code} at origin {x} {y}"
    width, height = (round(value * units) for value in sizes[master])
    box = ORIENTATIONS[orientation] * db.Box(0, 0, width, height)
    return f"{orientation} at {x + box.left} {y + box.bottom}"


def placement(trans, dbu, units):
    return trans.rot, to_def_units(trans.disp.x, dbu, units), to_def_units(trans.disp.y, dbu, units)


def to_def_units(value, dbu, units):
    scaled = value * dbu * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise ValueError(f"GDS coordinate {value} is off the DEF grid")
    return round(scaled)


def read_layer_map(platform):
    text = (Path(platform) / "KLayout" / "asap7.lyt").read_text()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"no layer map in {platform}/KLayout/asap7.lyt")
    return names


def layer_span(spec):
    first, last = re.match(r"M(\d+)-M(\d+)$", spec).groups()
    return range(int(first), int(last) + 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="tech.tcl of the technology set-up")
    parser.add_argument("--top", default="nqe")
    parser.add_argument("--report", help="report file (default: standard output)")
    parser.add_argument("--drop", metavar="INSTANCE", help="write a copy of the GDS without this macro instance")
    parser.add_argument("--copy", help="file of the copy that --drop writes")
    arguments = parser.parse_args()

    tech = read_tech(arguments.tech)
    macros = set(tech["macros"])
    sizes = read_sizes(tech["cell_lefs"] + tech["macro_lefs"], macros)
    design = read_def(arguments.def_file)
    units, die = design.units, design.die
    placed = sorted((name, master, *place) for name, master, place in design.components if master in macros and place)

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    top = layout.cell(arguments.top)

    # A broken copy for the failure case of the check
    if arguments.drop:
        matches = [entry for entry in placed if entry[0] == arguments.drop]
        if not matches or top is None or not arguments.copy:
            print(f"readback: no macro {arguments.drop} in {arguments.def_file}, or no top or --copy", file=sys.stderr)
            return 1
        name, master, x, y, orientation = matches[0]
        wanted = expected_placement(master, x, y, orientation, sizes, units)
        found = [instance for instance in top.each_inst()
                 if instance.cell.name == master and placement(instance.trans, dbu, units) == wanted]
        if not found:
            print(f"readback: {name} is not placed in {arguments.gds}", file=sys.stderr)
            return 1
        top.erase(found[0])
        layout.write(arguments.copy)
        print(f"readback: {arguments.copy} written without {name} ({master} {orientation} at {x} {y})")
        return 0

    report = open(arguments.report, "w") if arguments.report else sys.stdout

    def note(line):
        print(line, file=report, flush=True)

    note(f"view gds {arguments.gds} def {arguments.def_file}")
    note(f"tops {' '.join(sorted(cell.name for cell in layout.top_cells()))}")
    if top is None:
        note(f"top {arguments.top} missing")
        return 0

    # Outline
    note("die def " + " ".join(f"{x} {y}" for x, y in sorted(die)))
    box = top.bbox()
    note(f"die bbox {to_def_units(box.left, dbu, units)} {to_def_units(box.bottom, dbu, units)} "
         f"{to_def_units(box.right, dbu, units)} {to_def_units(box.top, dbu, units)}")
    names = read_layer_map(tech["platform"][0])
    outline_layer = next((key for key, name in names.items() if name == "DIEAREA"), None)
    outline = db.Region()
    if outline_layer is not None and layout.find_layer(*outline_layer) is not None:
        outline = db.Region(top.shapes(layout.find_layer(*outline_layer))).merged()
    for polygon in outline.each():
        points = [(to_def_units(point.x, dbu, units), to_def_units(point.y, dbu, units)) for point in polygon.each_point_hull()]
        note("die outline " + " ".join(f"{x} {y}" for x, y in sorted(points)))
    if outline.is_empty():
        note("die outline none")

    # Macros
    # The macros are black boxes in the GDS, so each is matched by master and
    # placement, not by a box drawn in its cell.
    instances = []
    for instance in top.each_inst():
        if instance.cell.name not in macros:
            continue
        for element in (instance.cell_inst.each_trans() if instance.is_regular_array() else [instance.trans]):
            instances.append((instance.cell.name, placement(element, dbu, units)))
    for name, master, x, y, orientation in sorted(placed):
        wanted = expected_placement(master, x, y, orientation, sizes, units)
        if (master, wanted) in instances:
            instances.remove((master, wanted))
            state = "placed"
        else:
            state = "missing"
        note(f"macro {name} {master} {orientation} {x} {y} {state}")
    for master, (code, x, y) in instances:
        note(f"macro_extra {master} {x} {y} code {code}")

    # Layers
    # The routes are shapes of the top and references to via cells. Standard
    # cells are left out, so a layer counts as routed only where the router drew it.
    via_references = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA"):
            via_references[instance.cell_index] = via_references.get(instance.cell_index, 0) + instance.size()
    routed_metals = [f"M{number}" for number in layer_span(tech["signal_layers"][0])]
    routed_metals += [name for name in tech["power_layers"] if name not in routed_metals]
    numbers = sorted(int(name[1:]) for name in routed_metals)
    required = set(routed_metals) | {f"V{number}" for number in range(numbers[0] - 1, numbers[-1])}
    other_cells = [index for index in top.called_cells() if index not in via_references]
    listed = set()
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), "unmapped")
        top_shapes = top.shapes(index).size()
        vias = sum(count for cell, count in via_references.items() if not layout.cell(cell).shapes(index).is_empty())
        cells = sum(1 for cell in other_cells if not layout.cell(cell).shapes(index).is_empty())
        listed.add(name)
        note(f"layer {name} {info.layer}/{info.datatype} shapes {top_shapes} vias {vias} cells {cells}"
             f"{' required' if name in required else ''}")
    for name in sorted(required - listed):
        note(f"layer {name} absent required")

    # Standard cells
    # Every component of the DEF that is not a macro must be a reference of its
    # master at the origin and orientation that the DEF gives. Fillers and taps
    # are compared too, because the merge draws them from the kit like any other
    # cell and a missing tap leaves its wells unbiased.
    differences = []
    wanted = collections.Counter()
    first_name = {}
    unplaced = []
    for name, master, place in design.components:
        if master in macros:
            continue
        if place is None:
            unplaced.append(name)
            continue
        if master not in sizes:
            raise ValueError(f"no SIZE in the cell LEFs for {master}, which {name} uses")
        key = (master, *expected_placement(master, *place, sizes, units))
        wanted[key] += 1
        first_name.setdefault(key, (name, place))
    drawn = collections.Counter()
    for instance in top.each_inst():
        master = instance.cell.name
        if master in macros or master.startswith("VIA"):
            continue
        for element in (instance.cell_inst.each_trans() if instance.is_regular_array() else [instance.trans]):
            drawn[(master, *placement(element, dbu, units))] += 1
    missing = wanted - drawn
    extra = drawn - wanted
    if unplaced:
        differences.append(f"{len(unplaced)} components of the DEF have no placement, such as {', '.join(unplaced[:3])}")
    if missing:
        shown = []
        for key in list(missing)[:3]:
            name, (x, y, orientation) = first_name[key]
            shown.append(f"{name} ({key[0]} {orientation} at {x} {y})")
        differences.append(f"{sum(missing.values())} of the {sum(wanted.values())} cells of the DEF are not in the GDS "
                           f"at their DEF placement, such as {', '.join(shown)}")
    if extra:
        shown = [f"{key[0]} {def_location(*key, sizes, units)}" for key in list(extra)[:3]]
        differences.append(f"{sum(extra.values())} cell references of the GDS match no cell of the DEF, "
                           f"such as {', '.join(shown)}")
    if missing or extra:
        by_master = collections.Counter()
        for key, count in wanted.items():
            by_master[key[0]] += count
        for key, count in drawn.items():
            by_master[key[0]] -= count
        changed = sorted((master for master, count in by_master.items() if count), key=lambda master: -abs(by_master[master]))
        if changed:
            differences.append(f"{len(changed)} masters have another count in the DEF than in the GDS (DEF less GDS), "
                               "such as " + ", ".join(f"{master} {by_master[master]:+d}" for master in changed[:4]))
    cell_differences = len(differences)

    # Routes
    # The merge draws each wire segment and patch of the DEF as one shape of the
    # top cell, and each via as a reference to the cell VIA_<via name>.
    metal_names = {name for name in names.values() if re.fullmatch(r"[MV]\d+", name)}
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if name in metal_names:
            shapes[name] += top.shapes(index).size()
    for name in sorted(set(design.wires) | {name for name, count in shapes.items() if count}):
        if shapes[name] != design.wires[name]:
            differences.append(f"layer {name} has {shapes[name]} shapes in the GDS and {design.wires[name]} wire "
                               "segments and patches in the DEF")
    references = collections.Counter()
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            references[instance.cell.name[4:]] += instance.size()
    vias = sorted(name for name in set(design.vias) | set(references) if design.vias[name] != references[name])
    differences += [f"via {name} has {references[name]} references in the GDS and {design.vias[name]} in the DEF"
                    for name in vias[:5]]
    if len(vias) > 5:
        differences.append(f"{len(vias) - 5} more vias have other counts")
    note("done")

    if differences:
        for line in differences:
            print(f"readback: {line}", file=sys.stderr)
        print(f"readback: {arguments.gds} is not the layout of {arguments.def_file}, "
              f"{'cells' if cell_differences else 'no cells'} and "
              f"{'routes' if len(differences) > cell_differences else 'no routes'} differ", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
