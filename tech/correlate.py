#!/usr/bin/env python3
"""Per-layer R and C for pre-route estimation, fitted to the extraction of the routed block."""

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


# Fit

def fit(rows, targets, names):
    """Least squares on the relative error, so short and long nets weigh alike."""
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(targets, dtype=float)
    weights = 1.0 / target
    solution, _, rank, _ = numpy.linalg.lstsq(matrix * weights[:, None], target * weights, rcond=None)
    if rank < len(names):
        raise ReadError(f"the fit over {', '.join(names)} is rank {rank} only")
    bad = [name for name, value in zip(names, solution) if value <= 0]
    if bad:
        raise ReadError(f"non-positive fitted values on {', '.join(bad)}: the layer is too little used to fit")
    residual = (matrix @ solution - target) / target
    return dict(zip(names, solution)), residual


def sample(nets, extracted_cap, extracted_res):
    chosen = [net for net in nets.values()
              if net.total_length() > MIN_LENGTH_UM and net.name in extracted_cap and net.name in extracted_res]
    missing = [net.name for net in nets.values()
               if net.total_length() > MIN_LENGTH_UM
               and (net.name not in extracted_cap or net.name not in extracted_res)]
    if missing:
        raise ReadError(f"{len(missing)} routed nets over {MIN_LENGTH_UM:g} um are not in the extraction, "
                        f"such as {missing[0]}")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="OpenRCX SPEF of the same DEF")
    parser.add_argument("--platform-rc", required=True, help="RC file of the technology set-up")
    parser.add_argument("--out", required=True, help="fitted RC file to write")
    parser.add_argument("--min-share", type=float, default=0.01,
                        help="layers with a smaller share of the routed length keep the platform values")
    arguments = parser.parse_args()

    try:
        nets = read_def(arguments.def_file)
        extracted_cap, extracted_res = read_spef(arguments.spef)
        platform = read_rc(arguments.platform_rc)
        chosen = sample(nets, extracted_cap, extracted_res)
        if len(chosen) < 1000:
            raise ReadError(f"only {len(chosen)} nets over {MIN_LENGTH_UM:g} um to fit on")

        # Layers and cuts with enough wire to fit
        length = defaultdict(float)
        vias = defaultdict(int)
        for net in chosen:
            for layer, value in net.length.items():
                length[layer] += value
            for cut, count in net.vias.items():
                vias[cut] += count
        total = sum(length.values())
        layers = [layer for layer in ROUTING_LAYERS if length[layer] > arguments.min_share * total]
        cuts = [cut for cut in CUT_LAYERS if vias[cut] > 0]
        for cut in cuts:
            if cut not in platform or "resistance" not in platform[cut]:
                raise ReadError(f"the platform RC file has no resistance for {cut}")

        # Capacitance: per-layer length against the extracted total
        cap_rows = [[net.length[layer] for layer in layers] for net in chosen]
        capacitance, cap_residual = fit(cap_rows, [extracted_cap[net.name] for net in chosen], layers)

        # Resistance: per-layer length and vias by cut against the summed resistors
        res_names = layers + cuts
        res_rows = [[net.length[layer] for layer in layers] + [net.vias[cut] for cut in cuts] for net in chosen]
        resistance, res_residual = fit(res_rows, [extracted_res[net.name] for net in chosen], res_names)
    except (OSError, ReadError, ValueError) as error:
        print(f"correlate: {error}", file=sys.stderr)
        return 1

    # Mean signal and clock values, weighted by this block's own routed length
    def weighted(values, use):
        weights = defaultdict(float)
        for net in chosen:
            if (net.use == "CLOCK") == (use == "CLOCK"):
                for layer in layers:
                    weights[layer] += net.length[layer]
        mass = sum(weights.values())
        if mass == 0:
            raise ReadError(f"no {use.lower()} wire over {MIN_LENGTH_UM:g} um")
        return sum(values[layer] * weights[layer] for layer in layers) / mass

    try:
        signal = (weighted(resistance, "SIGNAL") / 1e3, weighted(capacitance, "SIGNAL"))
        clock = (weighted(resistance, "CLOCK") / 1e3, weighted(capacitance, "CLOCK"))
    except ReadError as error:
        print(f"correlate: {error}", file=sys.stderr)
        return 1

    lines = [f"# Generated by tech/correlate.py from the extraction of {arguments.def_file}; do not edit",
             f"# {len(chosen)} nets over {MIN_LENGTH_UM:g} um, units kohm/um and fF/um"]
    print(f"{'layer':6} {'length um':>10} {'R platform':>11} {'R fitted':>10} {'C platform':>11} {'C fitted':>10}")
    for layer in ROUTING_LAYERS:
        base = platform.get(layer, {})
        if layer in layers:
            r_value = resistance[layer] / 1e3
            c_value = capacitance[layer]
            lines.append(f"set_layer_rc -layer {layer} -resistance {r_value:.5e} -capacitance {c_value:.5e}")
            print(f"{layer:6} {length[layer]:10.0f} {base.get('resistance', float('nan')):11.4e} {r_value:10.4e} "
                  f"{base.get('capacitance', float('nan')):11.4e} {c_value:10.4e}")
        elif base:
            words = [f"-{key} {value:.5e}" for key, value in base.items()]
            lines.append(f"set_layer_rc -layer {layer} {' '.join(words)}")
    for cut in CUT_LAYERS:
        if cut in cuts:
            r_value = resistance[cut] / 1e3
            lines.append(f"set_layer_rc -via {cut} -resistance {r_value:.5e}")
            print(f"{cut:6} {vias[cut]:10d} {platform[cut]['resistance']:11.4e} {r_value:10.4e}")
        elif cut in platform:
            lines.append(f"set_layer_rc -via {cut} -resistance {platform[cut]['resistance']:.5e}")
    lines.append(f"set_wire_rc -signal -resistance {signal[0]:.5e} -capacitance {signal[1]:.5e}")
    lines.append(f"set_wire_rc -clock -resistance {clock[0]:.5e} -capacitance {clock[1]:.5e}")

    spread = numpy.percentile(numpy.abs(cap_residual), [50, 90])
    print(f"capacitance fit: median error {100 * spread[0]:.1f}%, 90th percentile {100 * spread[1]:.1f}%, "
          f"{100 * numpy.mean(numpy.abs(cap_residual) <= 0.1):.1f}% of nets within 10% on their routed lengths")
    spread = numpy.percentile(numpy.abs(res_residual), [50, 90])
    print(f"resistance fit: median error {100 * spread[0]:.1f}%, 90th percentile {100 * spread[1]:.1f}%")
    print(f"signal wire {signal[0]:.4e} kohm/um, {signal[1]:.4e} fF/um; clock wire {clock[0]:.4e} kohm/um, "
          f"{clock[1]:.4e} fF/um")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
