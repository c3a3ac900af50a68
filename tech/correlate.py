#!/usr/bin/env python3
"""Per-layer R and C for pre-route estimation, fitted to the extraction of a routed layout."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
CUT_LAYERS = [f"V{index}" for index in range(1, 9)]

# Nets shorter than this are left out of the fit and of the capacitance criterion
MIN_LENGTH_UM = 20.0

# Within this relative error a net's estimate counts as close
CAP_TOLERANCE = 0.10

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LEF_VIA = re.compile(r"^VIA(\d)(\d)$")


class ReadError(Exception):
    pass


# Routed DEF

class Net:
    def __init__(self, name, use):
        self.name = name
        self.use = use
        self.length = defaultdict(float)
        self.vias = defaultdict(int)

    def total_length(self):
        return sum(self.length.values())


def def_vias(lines):
    cuts = {}
    for line in lines:
        found = re.search(r"^\s*-\s+(\S+).*\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            cuts[found.group(1)] = found.group(3)
    return cuts


def via_cut(name, cuts):
    if name in cuts:
        return cuts[name]
    found = LEF_VIA.match(name)
    if found and int(found.group(2)) == int(found.group(1)) + 1:
        return f"V{found.group(1)}"
    raise ReadError(f"via {name} has no known cut layer")


def route_shapes(net, text, cuts, units):
    # One statement of a NETS entry, split at each new wire
    for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text)[1:]:
        piece = re.split(r"\+\s*[A-Z]", piece)[0]
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        if layer not in ROUTING_LAYERS:
            raise ReadError(f"net {net.name}: wire on unknown layer {layer}")
        body = piece.split(None, 1)[1] if len(words) > 1 else ""
        if "VIRTUAL" in body:
            raise ReadError(f"net {net.name}: VIRTUAL points are not read")

        # Patches add metal, not length
        body = re.sub(r"RECT\s*\([^)]*\)", "", body)
        points = []
        last = None
        for x_text, y_text in POINT.findall(body):
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            last = (x, y)
            points.append(last)
        for first, second in zip(points, points[1:]):
            net.length[layer] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / units
        tail = POINT.sub(" ", body).split()
        tail = [word for word in tail if word not in ("MASK",) and not word.isdigit()]
        for word in tail:
            net.vias[via_cut(word, cuts)] += 1


def read_def(path):
    units = None
    nets = {}
    with open(path) as handle:
        section = None
        vias_lines = []
        cuts = {}
        statement = []
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("VIAS "):
                    section = "vias"
                elif stripped.startswith("NETS "):
                    section = "nets"
                    cuts = def_vias(vias_lines)
                continue
            if section == "vias":
                if stripped.startswith("END VIAS"):
                    section = None
                else:
                    vias_lines.append(stripped)
                continue
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)[:-1]
            statement = []
            head = re.match(r"-\s+(\S+)", text)
            if not head:
                raise ReadError(f"{path}:{number}: unparsed net statement {text[:80]!r}")
            use = re.search(r"\+\s*USE\s+(\S+)", text)
            net = Net(head.group(1).replace("\\", ""), use.group(1) if use else "SIGNAL")
            if units is None:
                raise ReadError(f"{path}: no UNITS line before NETS")
            route_shapes(net, text, cuts, units)
            nets[net.name] = net
        else:
            raise ReadError(f"{path}: no END NETS")
    if not nets:
        raise ReadError(f"{path}: no routed nets")
    return nets


# SPEF

def unit_scale(words, scales, what):
    key = words[1].upper() if len(words) > 1 else ""
    if len(words) < 2 or key not in scales:
        raise ReadError(f"unknown {what} unit {' '.join(words)}")
    return float(words[0]) * scales[key]


def read_spef(path):
    """Each net's total capacitance (fF) and summed resistance (ohm), by name."""
    cap_scale = res_scale = None
    names = {}
    totals = {}
    resistance = defaultdict(float)
    net = None
    in_res = False
    in_map = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                in_map = False
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = unit_scale(words[1:], {"FF": 1.0, "PF": 1e3}, "capacitance")
            elif key == "*R_UNIT":
                res_scale = unit_scale(words[1:], {"OHM": 1.0, "KOHM": 1e3}, "resistance")
            elif key == "*NAME_MAP":
                in_map = True
            elif in_map and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                in_map = False
                if len(words) != 3:
                    raise ReadError(f"{path}:{number}: unparsed {line.strip()!r}")
                net = names.get(words[1], words[1]).replace("\\", "")
                if net in totals:
                    raise ReadError(f"{path}:{number}: net {net} given twice")
                totals[net] = float(words[2])
                in_res = False
            elif key == "*RES":
                in_res = True
            elif key in ("*CAP", "*CONN", "*END"):
                in_res = False
                if key == "*END":
                    net = None
            elif in_res and net is not None:
                if len(words) != 4:
                    raise ReadError(f"{path}:{number}: unparsed resistor {line.strip()!r}")
                resistance[net] += float(words[3])
    if cap_scale is None or res_scale is None:
        raise ReadError(f"{path}: no *C_UNIT or *R_UNIT line")
    if not totals:
        raise ReadError(f"{path}: no *D_NET")
    return ({net: value * cap_scale for net, value in totals.items()},
            {net: value * res_scale for net, value in resistance.items()})


# Platform RC file

def read_rc(path):
    """Layer and via values of an RC file, in kohm/um and fF/um (kohm for vias)."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] != ["set_layer_rc"]:
                continue
            options = dict(zip(words[1::2], words[2::2]))
            name = options.get("-layer") or options.get("-via")
            if name is None:
                raise ReadError(f"{path}: unparsed {line.strip()!r}")
            entry = layers.setdefault(name, {})
            for option in ("-resistance", "-capacitance"):
                if option in options:
                    entry[option[1:]] = float(options[option])
    if not layers:
        raise ReadError(f"{path}: no set_layer_rc lines")
    return layers


# Estimator lengths

def read_lengths(folder):
    """Per net, the estimator's capacitive and resistive length by layer (um) and via count by cut."""
    folder = Path(folder)
    capacitive = {}
    resistive = {}
    vias = {}
    for layer in ROUTING_LAYERS:
        cap, res = read_spef(folder / f"{layer}.spef")
        capacitive[layer] = cap
        resistive[layer] = {net: value / 1e3 for net, value in res.items()}
    for cut in CUT_LAYERS:
        _, res = read_spef(folder / f"{cut}.spef")
        vias[cut] = {net: value / 1e3 for net, value in res.items()}
    cap, res = read_spef(folder / "placement.spef")
    placement = (cap, {net: value / 1e3 for net, value in res.items()})
    return capacitive, resistive, vias, placement


# Fit

def fit(rows, targets, names, fixed=None):
    """Least squares on the log of estimate over target, so that the fit is centred on the median net.

    A column whose value comes out at zero or below is held at its value in fixed,
    when given, and the rest are fitted again.
    """
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(targets, dtype=float)
    held = {}
    while True:
        free = [index for index, name in enumerate(names) if name not in held]
        offset = sum(matrix[:, names.index(name)] * value for name, value in held.items()) if held else 0.0
        part = matrix[:, free]
        rank = numpy.linalg.matrix_rank(part)
        if rank < len(free):
            raise ReadError(f"the fit over {', '.join(names[index] for index in free)} is rank {rank} only")
        solution = numpy.linalg.lstsq(part / target[:, None], 1.0 - offset / target, rcond=None)[0]
        for _ in range(50):
            estimate = part @ solution + offset
            if numpy.any(estimate <= 0):
                break
            step = numpy.linalg.lstsq(part / estimate[:, None], numpy.log(estimate / target), rcond=None)[0]
            solution = solution - step
            if numpy.max(numpy.abs(step) / numpy.maximum(numpy.abs(solution), 1e-12)) < 1e-9:
                break
        bad = [names[index] for index, value in zip(free, solution) if value <= 0]
        if not bad:
            break
        if fixed is None or any(name not in fixed for name in bad):
            raise ReadError(f"non-positive fitted values on {', '.join(bad)}: the layer is too little used to fit")
        for name in bad:
            held[name] = fixed[name]
    values = dict(held)
    values.update({names[index]: value for index, value in zip(free, solution)})
    error = (matrix @ numpy.array([values[name] for name in names]) - target) / target
    return values, error, sorted(held)


def spread(error):
    return (f"{100 * numpy.mean(numpy.abs(error) <= CAP_TOLERANCE):.1f}% within {100 * CAP_TOLERANCE:.0f}%, "
            f"median error {100 * numpy.median(numpy.abs(error)):.1f}%, "
            f"90th percentile {100 * numpy.percentile(numpy.abs(error), 90):.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="OpenRCX SPEF of the same DEF, for resistance")
    parser.add_argument("--wire-spef", required=True, help="OpenRCX SPEF with every coupling kept, for capacitance")
    parser.add_argument("--lengths", required=True, help="folder of the unit-value estimates of the same layout")
    parser.add_argument("--platform-rc", required=True, help="RC file of the technology set-up")
    parser.add_argument("--layout", required=True, help="run and commit of the layout, for the file's first line")
    parser.add_argument("--out", required=True, help="fitted RC file to write")
    parser.add_argument("--min-share", type=float, default=0.01,
                        help="layers with a smaller share of the length, and cuts of the vias, keep the platform values")
    arguments = parser.parse_args()

    try:
        nets = read_def(arguments.def_file)
        _, extracted_res = read_spef(arguments.spef)
        wire_cap, _ = read_spef(arguments.wire_spef)
        capacitive, resistive, estimated_vias, placement = read_lengths(arguments.lengths)
        platform = read_rc(arguments.platform_rc)

        long_nets = [net for net in nets.values() if net.total_length() > MIN_LENGTH_UM]
        missing = [net.name for net in long_nets
                   if net.name not in wire_cap or net.name not in extracted_res or net.name not in capacitive["M2"]]
        if missing:
            raise ReadError(f"{len(missing)} routed nets over {MIN_LENGTH_UM:g} um are not in the extraction "
                            f"or the estimate, such as {missing[0]}")
        chosen = [net for net in long_nets if sum(capacitive[layer][net.name] for layer in ROUTING_LAYERS) > 0]
        if len(chosen) < 1000:
            raise ReadError(f"only {len(chosen)} nets over {MIN_LENGTH_UM:g} um with an estimate to fit on")

        def used(totals, floor):
            mass = sum(totals.values())
            return [name for name in totals if totals[name] > floor * mass]

        routed_length = {layer: sum(net.length[layer] for net in chosen) for layer in ROUTING_LAYERS}
        guide_length = {layer: sum(capacitive[layer][net.name] for net in chosen) for layer in ROUTING_LAYERS}
        routed_vias = {cut: sum(net.vias[cut] for net in chosen) for cut in CUT_LAYERS}
        guide_vias = {cut: sum(estimated_vias[cut][net.name] for net in chosen) for cut in CUT_LAYERS}
        routed_layers = used(routed_length, arguments.min_share)
        guide_layers = used(guide_length, arguments.min_share)
        routed_cuts = used(routed_vias, arguments.min_share)
        guide_cuts = used(guide_vias, arguments.min_share)
        for cut in set(routed_cuts) | set(guide_cuts):
            if cut not in platform or "resistance" not in platform[cut]:
                raise ReadError(f"the platform RC file has no resistance for {cut}")
        wire = [wire_cap[net.name] for net in chosen]
        resistance = [extracted_res[net.name] for net in chosen]

        # Capacitance, on the routed lengths and on the estimator's own
        routed_cap, routed_cap_error, _ = fit([[net.length[layer] for layer in routed_layers] for net in chosen],
                                              wire, routed_layers)
        guide_cap, guide_cap_error, _ = fit([[capacitive[layer][net.name] for layer in guide_layers]
                                             for net in chosen], wire, guide_layers)

        # Resistance, from lengths and vias. A cut that the estimator's fit can't
        # tell from the layers keeps its value from the routed vias.
        names = routed_layers + routed_cuts
        routed_res, routed_res_error, _ = fit([[net.length[layer] for layer in routed_layers]
                                               + [net.vias[cut] for cut in routed_cuts] for net in chosen],
                                              resistance, names)
        names = guide_layers + guide_cuts
        guide_res, guide_res_error, held = fit([[resistive[layer][net.name] for layer in guide_layers]
                                                + [estimated_vias[cut][net.name] for cut in guide_cuts]
                                                for net in chosen], resistance, names, fixed=routed_res)

        # Wire values of the placement estimate, on its Steiner lengths
        wire_values = {}
        for use in ("SIGNAL", "CLOCK"):
            group = [net for net in chosen if (net.use == "CLOCK") == (use == "CLOCK")
                     and placement[0].get(net.name, 0) > 0 and placement[1].get(net.name, 0) > 0]
            if len(group) < 10:
                raise ReadError(f"only {len(group)} {use.lower()} nets with a placement estimate")
            cap, cap_error, _ = fit([[placement[0][net.name]] for net in group],
                                    [wire_cap[net.name] for net in group], ["wire"])
            res, _, _ = fit([[placement[1][net.name]] for net in group],
                            [extracted_res[net.name] for net in group], ["wire"])
            wire_values[use] = (res["wire"] / 1e3, cap["wire"], len(group), cap_error)
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"correlate: {error}", file=sys.stderr)
        return 1

    print(f"{len(chosen)} nets over {MIN_LENGTH_UM:g} um, wire capacitance with every coupling, fF/um and kohm/um")
    print(f"{'layer':6} {'routed um':>10} {'guide um':>10} {'C platform':>11} {'C routed':>9} {'C guides':>9} "
          f"{'R platform':>11} {'R routed':>10} {'R guides':>10}")
    nan = float("nan")
    for layer in ROUTING_LAYERS:
        if layer not in routed_layers and layer not in guide_layers:
            continue
        base = platform.get(layer, {})
        print(f"{layer:6} {routed_length[layer]:10.0f} {guide_length[layer]:10.0f} "
              f"{base.get('capacitance', nan):11.4e} {routed_cap.get(layer, nan):9.4f} {guide_cap.get(layer, nan):9.4f} "
              f"{base.get('resistance', nan):11.4e} {routed_res.get(layer, nan) / 1e3:10.4e} "
              f"{guide_res.get(layer, nan) / 1e3:10.4e}")
    for cut in CUT_LAYERS:
        if cut not in routed_cuts and cut not in guide_cuts:
            continue
        mark = " (held)" if cut in held else ""
        print(f"{cut:6} {routed_vias[cut]:10.0f} {guide_vias[cut]:10.0f} {'':11} {'':9} {'':9} "
              f"{platform[cut]['resistance']:11.4e} {routed_res.get(cut, nan) / 1e3:10.4e} "
              f"{guide_res.get(cut, nan) / 1e3:10.4e}{mark}")
    print(f"capacitance on routed lengths: {spread(routed_cap_error)}")
    print(f"capacitance on guide lengths: {spread(guide_cap_error)}")
    print(f"resistance on routed lengths and vias: {spread(routed_res_error)}")
    print(f"resistance on guide lengths and vias: {spread(guide_res_error)}")
    for use, (r_value, c_value, count, error) in wire_values.items():
        print(f"{use.lower()} wire on placement lengths ({count} nets): {r_value:.4e} kohm/um, {c_value:.4f} fF/um, "
              f"{spread(error)}")

    # The estimate before routing works from guides, so their fit is the one written
    lines = [f"# Generated by tech/correlate.py (make rc-fit) from the layout of {arguments.layout}; do not edit",
             f"# {len(chosen)} nets over {MIN_LENGTH_UM:g} um, fitted on guide lengths; kohm/um, fF/um, kohm a via"]
    for layer in ROUTING_LAYERS:
        base = platform.get(layer, {})
        if layer in guide_layers:
            lines.append(f"set_layer_rc -layer {layer} -resistance {guide_res[layer] / 1e3:.5e} "
                         f"-capacitance {guide_cap[layer]:.5e}")
        elif base:
            words = [f"-{key} {value:.5e}" for key, value in base.items()]
            lines.append(f"set_layer_rc -layer {layer} {' '.join(words)}")
    for cut in CUT_LAYERS:
        value = guide_res[cut] / 1e3 if cut in guide_cuts else platform.get(cut, {}).get("resistance")
        if value is not None:
            lines.append(f"set_layer_rc -via {cut} -resistance {value:.5e}")
    for use in ("SIGNAL", "CLOCK"):
        r_value, c_value, _, _ = wire_values[use]
        lines.append(f"set_wire_rc -{use.lower()} -resistance {r_value:.5e} -capacitance {c_value:.5e}")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
