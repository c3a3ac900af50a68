#!/usr/bin/env python3
"""Technology set-up for the nqe flow, generated from the installed ASAP7 platform."""

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

MACROS = [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_64x64",
]

FLAVOURS = {"LVT": "L", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CORNERS = {"ss": "SS", "ff": "FF", "tt": "TT"}

SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
POWER_LAYERS = ("M8", "M9")

# Barred everywhere. The fractional sizes are the platform's own bar. DFFHQx4 and
# DFFLQx4 have no scan twin, and DFFASRHQNx1 has none either, since no scan flop
# has an asynchronous set or clear. The 333 gates put nine pins on one track,
# which the router handles badly in dense rows.
DONT_USE = [
    "*x1p*_ASAP7*",
    "*xp*_ASAP7*",
    "DFFHQx4_ASAP7*",
    "DFFLQx4_ASAP7*",
    "DFFASRHQNx1_ASAP7*",
    "AO333*_ASAP7*",
    "AOI333*_ASAP7*",
    "OA333*_ASAP7*",
    "OAI333*_ASAP7*",
]

# Barred only in synthesis: scan flops come in by the swap after the floorplan,
# and clock gates only where the RTL instantiates them.
SYNTH_DONT_USE = ["SDF*_ASAP7*", "ICG*_ASAP7*"]

# The clock tree is built from buffers alone.
CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L"]

# Hold repair picks from these. The HB delay cells fall under *xp*, so the
# layout's hold repair frees them for its own call and bars them again after it.
HOLD_CELLS = ["HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L", "HB3xp67_ASAP7_75t_L", "HB4xp67_ASAP7_75t_L",
              "BUFx2_ASAP7_75t_L"]

# Synthesis ties constants to these.
TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")
TAP_CELL = "TAPCELL_ASAP7_75t_L"
FILLERS = ["FILLERxp5_ASAP7_75t_L", "FILLER_ASAP7_75t_L", "DECAPx1_ASAP7_75t_L", "DECAPx2_ASAP7_75t_L",
           "DECAPx4_ASAP7_75t_L", "DECAPx6_ASAP7_75t_L", "DECAPx10_ASAP7_75t_L"]
PORT_DRIVER = "BUFx2_ASAP7_75t_L"
SCAN_TWINS = {f"DFFHQNx{size}": f"SDFHx{size}" for size in (1, 2, 3)}
SCAN_TWINS.update({f"DFFLQNx{size}": f"SDFLx{size}" for size in (1, 2, 3)})

# Mesh layers get the extraction rules' resistance, which the platform's RC file
# leaves out. Clock wires are taken as M5, not the platform's 51 ohm/um.
MESH_RC = {"M8": 8.4e-3, "M9": 8.9e-3}

# Every estimate before routing uses the values fitted to this block's own
# extraction; the platform's values stay for the comparison of the fit.
FITTED_RC = Path("tech/rc_fitted.tcl")


def fail(message):
    print(f"tech/setup.py: {message}", file=sys.stderr)
    sys.exit(1)


def must_exist(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M)


def liberty_file(folder, group, flavour, corner):
    matches = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*"))
    if not matches:
        fail(f"no {group} {flavour} {corner} Liberty in {folder}")
    # The platform keeps one dated file a view, and a newer copy of a few; take the oldest, as its config.mk does
    return matches[0]


def lef_layers(tech_lef):
    layers = {}
    name = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and line.startswith("LAYER"):
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.setdefault(name, {})
        elif name in layers and words[:1] == ["DIRECTION"] and "direction" not in layers[name]:
            layers[name]["direction"] = words[1].lower()
        elif line.startswith("END") and len(words) == 2 and words[1] == name:
            name = None
    return layers


def kit_tracks(make_tracks, layers):
    lines = []
    for line in make_tracks.read_text().splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in layers:
            lines.append(line.strip())
    missing = sorted(set(layers) - {line.split()[1] for line in lines})
    if missing:
        fail(f"no tracks for {', '.join(missing)} in {make_tracks}")
    return lines


def expand(patterns, cells, what):
    found = []
    for pattern in patterns:
        hits = sorted(cell for cell in cells if fnmatch.fnmatchcase(cell, pattern))
        if not hits:
            fail(f"{what} pattern {pattern} matches no cell of the kit")
        found.extend(hit for hit in hits if hit not in found)
    return found


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tech")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    lef_folder = platform / "lef"
    lib_folder = platform / "lib" / "NLDM"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Views
    tech_lef = must_exist(lef_folder / "asap7_tech_1x_201209.lef")
    cell_lefs = [must_exist(lef_folder / f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in FLAVOURS.values()]
    macro_lefs = [must_exist(lef_folder / f"{macro}.lef") for macro in MACROS]
    macro_libs = [must_exist(lib_folder / f"{macro}.lib") for macro in MACROS]
    libs = {corner: [liberty_file(lib_folder, group, flavour, tag) for flavour in FLAVOURS for group in GROUPS]
            for corner, tag in CORNERS.items()}

    cells = set()
    for path in libs["ss"]:
        cells.update(liberty_cells(path))
    for corner in ("ff", "tt"):
        other = set()
        for path in libs[corner]:
            other.update(liberty_cells(path))
        if other != cells:
            fail(f"corner {corner} lacks {len(cells - other)} cells of the slow corner")
    for macro, path in zip(MACROS, macro_libs):
        if macro not in liberty_cells(path):
            fail(f"{path} has no cell {macro}")

    # Cell lists
    dont_use = expand(DONT_USE, cells, "don't-use")
    synth_dont_use = dont_use + [cell for cell in expand(SYNTH_DONT_USE, cells, "synthesis don't-use")
                                 if cell not in dont_use]
    named = CLOCK_BUFFERS + HOLD_CELLS + [TIE_HIGH[0], TIE_LOW[0], PORT_DRIVER]
    named += [f"{cell}_ASAP7_75t_L" for pair in SCAN_TWINS.items() for cell in pair]
    for cell in named:
        if cell not in cells:
            fail(f"cell {cell} is not in the kit")
    physical = set(re.findall(r"^MACRO (\S+)", cell_lefs[0].read_text(), re.M))
    for cell in [TAP_CELL] + FILLERS:
        if cell not in physical:
            fail(f"cell {cell} is not in {cell_lefs[0]}")
    for cell in CLOCK_BUFFERS + [TIE_HIGH[0], TIE_LOW[0]]:
        if cell in dont_use:
            fail(f"{cell} is both named for use and barred")
    slvt_share_cells = sorted(cell for cell in cells if cell.endswith("_SL"))
    if not slvt_share_cells:
        fail("no SLVT cells found")

    # Layers and tracks
    layers = lef_layers(tech_lef)
    routing = [name for name in layers if re.fullmatch(r"M[1-9]", name)]
    if routing != [f"M{index}" for index in range(1, 10)]:
        fail(f"unexpected routing layers {routing}")
    tracks = kit_tracks(must_exist(platform / "openRoad" / "make_tracks.tcl"), routing)
    rc_lines = [line for line in must_exist(platform / "setRC.tcl").read_text().splitlines()
                if line.startswith("set_layer_rc") or line.startswith("set_wire_rc -signal")]
    if not any(line.startswith("set_wire_rc -signal") for line in rc_lines):
        fail("the platform's setRC.tcl has no signal wire values")
    rc_lines += [f"set_layer_rc -layer {layer} -resistance {value}" for layer, value in MESH_RC.items()]

    # Flow settings
    tcl = [
        "# Generated by tech/setup.py from the installed ASAP7 platform; do not edit",
        f"set tech(platform) {platform}",
        f"set tech(tech_lef) {tech_lef}",
        f"set tech(cell_lefs) {tcl_list(cell_lefs)}",
        f"set tech(macro_lefs) {tcl_list(macro_lefs)}",
        f"set tech(macros) {tcl_list(MACROS)}",
        f"set tech(macro_libs) {tcl_list(macro_libs)}",
    ]
    for corner in CORNERS:
        tcl.append(f"set tech(libs_{corner}) {tcl_list(libs[corner])}")
    tcl += [
        f"set tech(dont_use) {tcl_list(dont_use)}",
        f"set tech(synth_dont_use) {tcl_list(synth_dont_use)}",
        f"set tech(clock_buffers) {tcl_list(CLOCK_BUFFERS)}",
        f"set tech(hold_cells) {tcl_list(HOLD_CELLS)}",
        f"set tech(tie_high) {tcl_list(TIE_HIGH)}",
        f"set tech(tie_low) {tcl_list(TIE_LOW)}",
        f"set tech(tap_cell) {TAP_CELL}",
        f"set tech(endcap_cell) {TAP_CELL}",
        f"set tech(fillers) {tcl_list(FILLERS)}",
        f"set tech(port_driver) {PORT_DRIVER}",
        "set tech(site) asap7sc7p5t",
        f"set tech(scan_twins) {tcl_list(f'{plain} {scan}' for plain, scan in SCAN_TWINS.items())}",
        "set tech(slvt_suffix) _SL",
        f"set tech(signal_layers) {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        f"set tech(clock_layers) {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        f"set tech(power_layers) {tcl_list(POWER_LAYERS)}",
        f"set tech(tracks) {out / 'tracks.tcl'}",
        f"set tech(rc) {must_exist(FITTED_RC)}",
        f"set tech(rc_platform) {out / 'rc.tcl'}",
        f"set tech(rcx_rules) {must_exist(platform / 'rcx_patterns.rules')}",
    ]
    for name in routing:
        tcl.append(f"set tech(direction,{name}) {layers[name]['direction']}")
    (out / "tech.tcl").write_text("\n".join(tcl) + "\n")

    (out / "tracks.tcl").write_text("# Generated by tech/setup.py from the platform's tracks\n" + "\n".join(tracks) + "\n")
    (out / "rc.tcl").write_text("# Generated by tech/setup.py from the platform's RC values\n" + "\n".join(rc_lines)
                                + "\nset_wire_rc -clock -layer M5\n")
    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out / "synth_dont_use.txt").write_text("\n".join(synth_dont_use) + "\n")

    mk = [
        "# Generated by tech/setup.py; do not edit",
        f"TECH_LEF := {tech_lef}",
        f"CELL_LEFS := {' '.join(map(str, cell_lefs))}",
        f"MACRO_LEFS := {' '.join(map(str, macro_lefs))}",
        f"MACRO_LIBS := {' '.join(map(str, macro_libs))}",
    ]
    for corner in CORNERS:
        mk.append(f"LIBS_{corner.upper()} := {' '.join(map(str, libs[corner]))}")
    mk.append(f"SYNTH_DONT_USE := {' '.join(synth_dont_use)}")
    (out / "tech.mk").write_text("\n".join(mk) + "\n")

    print(f"tech: {len(cells)} cells, {len(dont_use)} barred ({len(synth_dont_use)} in synthesis), "
          f"{len(MACROS)} macro types, tracks on {len(routing)} layers, written to {out}")


if __name__ == "__main__":
    main()
