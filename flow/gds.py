#!/usr/bin/env python3
"""Merge the final DEF with the kit's cell GDS into the block's GDS."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^(\w+) := (.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).split()
    for key in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS"):
        if not settings.get(key):
            raise ValueError(f"{path} has no {key}")
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="tech.mk of the technology set-up")
    parser.add_argument("--top", default="nqe")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        settings = make_settings(arguments.tech)
    except (OSError, ValueError) as error:
        print(f"gds: {error}", file=sys.stderr)
        return 1
    tech_lef = Path(settings["TECH_LEF"][0])
    platform = tech_lef.parent.parent
    cell_lefs = [Path(name) for name in settings["CELL_LEFS"]]
    macro_lefs = [Path(name) for name in settings["MACRO_LEFS"]]
    macros = {path.stem for path in macro_lefs}

    # Each cell LEF has a GDS of the same flavour beside it in the kit
    cell_gds = []
    for lef in cell_lefs:
        flavour = re.match(r"asap7sc7p5t_28_(\w+?)_1x_", lef.name)
        if not flavour:
            print(f"gds: can't tell the flavour of {lef}", file=sys.stderr)
            return 1
        gds = platform / "gds" / f"asap7sc7p5t_28_{flavour.group(1)}_220121a.gds"
        if not gds.is_file():
            print(f"gds: missing kit file {gds}", file=sys.stderr)
            return 1
        cell_gds.append(gds)

    # DEF with the kit's layer map
    # The LEF files are named in full, because the technology file's own LEF
    # paths count from the DEF's folder and the vias would be lost without a
    # warning that stops anything.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in [tech_lef, *cell_lefs, *macro_lefs]]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.dbu = options.lefdef_config.dbu
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds: {arguments.def_file} has no cell {arguments.top}", file=sys.stderr)
        return 1

    # Cells
    # The DEF reader draws every cell from its LEF. Those drawings go, and the
    # standard cells come from the kit's GDS. The macros have no layout in the
    # kit and stay empty, as black boxes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in cell_gds:
        layout.read(str(gds))

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in macros and not cell.name.startswith("VIA"):
            missing.append(cell.name)
    if missing:
        print(f"gds: {len(missing)} cells have no layout in the kit, such as {', '.join(sorted(missing)[:5])}",
              file=sys.stderr)
        return 1

    # Only the top and what it places go out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    stray = [cell.name for cell in merged.top_cells() if cell.name != arguments.top]
    if stray:
        print(f"gds: cells outside the top: {', '.join(stray[:5])}", file=sys.stderr)
        return 1
    merged.write(arguments.out)

    empty = sorted(name for name in macros if merged.cell(name) is not None)
    print(f"gds: {arguments.out} written, {merged.cells()} cells, dbu {merged.dbu} um; "
          f"macros without layout: {', '.join(empty)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
