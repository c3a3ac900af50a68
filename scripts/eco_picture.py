#!/usr/bin/env python3
"""Picture of an ECO: where its added cells sit on the die, among the macros, as SVG"""

import argparse
import re
import sys
from pathlib import Path
from xml.sax.saxutils import escape

KEY_HEIGHT = 32


def read_def(path):
    """Die box, units and placed components (name, master, x, y) of a DEF."""
    units = die = None
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    components.append((match[1], match[2], int(match[3]), int(match[4])))
    if units is None or die is None:
        sys.exit(f"eco_picture: {path} has no UNITS or DIEAREA")
    return units, die, components


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def cross(x, y, reach=5.0, arm=1.4):
    """A cross centred on x, y as a filled outline. ImageMagick's own SVG renderer
    draws the stroke of a path or line in black whatever its colour, so the
    cross is not drawn as two strokes."""
    side = arm / 2 ** 0.5
    corners = [(-reach, -reach + side), (-reach + side, -reach), (0, -side), (reach - side, -reach),
               (reach, -reach + side), (side, 0), (reach, reach - side), (reach - side, reach),
               (0, side), (-reach + side, reach), (-reach, reach - side), (-side, 0)]
    points = " ".join(f"{x + dx:.1f},{y + dy:.1f}" for dx, dy in corners)
    return f'<polygon points="{points}" fill="#1030d0"/>'


def key(label, kinds, width):
    """Band across the top with the run's name and a swatch for each kind of mark drawn."""
    swatches = {
        "cell": (lambda x: f'<rect x="{x}" y="9" width="14" height="14" fill="#e4e4e4"/>', "standard cell"),
        "macro": (lambda x: f'<rect x="{x}" y="9" width="14" height="14" fill="#c8c8c8" stroke="#808080"/>', "macro"),
        "added": (lambda x: f'<circle cx="{x + 7}" cy="16" r="4" fill="#d01010"/>', "added cell"),
        "removed": (lambda x: cross(x + 7, 16), "removed cell"),
        "marker": (lambda x: f'<circle cx="{x + 7}" cy="16" r="5" fill="#10a010" fill-opacity="0.6"/>',
                   "first-pass router marker"),
    }
    shapes = [f'<rect x="0" y="0" width="{width}" height="{KEY_HEIGHT}" fill="white" stroke="black"/>']
    if label:
        shapes.append(f'<text x="10" y="22" font-family="DejaVu Sans" font-size="17" font-weight="bold">'
                      f'{escape(label)}</text>')

    # Entries run leftwards from the right edge, at a rough width per character
    x = width - 10
    for kind in reversed([kind for kind in swatches if kind in kinds]):
        swatch, text = swatches[kind]
        x -= 22 + round(len(text) * 8.6)
        shapes.append(swatch(x))
        shapes.append(f'<text x="{x + 20}" y="21" font-family="DejaVu Sans" font-size="14">{text}</text>')
        x -= 14
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--start", required=True, help="final DEF of the layout the ECO started from")
    parser.add_argument("--prefix", required=True, help="name prefix of the added cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--markers", help="router report whose markers are drawn over the cells")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    parser.add_argument("--label", help="name of the run, written at the top left")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, components = read_def(arguments.def_file)
    _, _, start_components = read_def(arguments.start)
    if arguments.window:
        die = [round(value * units) for value in arguments.window]
    sizes = macro_sizes(arguments.lef)
    scale = arguments.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)

    def point(x, y):
        return (x - die[0]) * scale, KEY_HEIGHT + height - (y - die[1]) * scale

    def inside(x, y, width=0, tall=0):
        return x + width >= die[0] and x <= die[2] and y + tall >= die[1] and y <= die[3]

    # Cells and macros
    # Only what reaches into the picture is drawn, and the key band goes on last,
    # over any cell that sticks out at the top.
    kinds = set()
    shapes = [f'<rect x="0" y="{KEY_HEIGHT}" width="{arguments.width}" height="{height}" fill="white" stroke="black"/>']
    for name, master, x, y in components:
        if master in sizes and not master.startswith(("FILLER", "TAPCELL")):
            width, tall = (value * units for value in sizes[master])
            if not inside(x, y, width, tall):
                continue
            left, top = point(x, y)
            macro = sizes[master][0] > 5
            kinds.add("macro" if macro else "cell")
            shapes.append(f'<rect x="{left:.1f}" y="{top - tall * scale:.1f}" width="{width * scale:.1f}" '
                          f'height="{tall * scale:.1f}" '
                          + ('fill="#c8c8c8" stroke="#808080"/>' if macro else 'fill="#e4e4e4"/>'))
    added = [(x, y) for name, master, x, y in components if name.startswith(arguments.prefix)]
    for x, y in added:
        if inside(x, y):
            kinds.add("added")
            left, top = point(x, y)
            shapes.append(f'<circle cx="{left:.1f}" cy="{top:.1f}" r="1.6" fill="#d01010"/>')
    kept = {name for name, _, _, _ in components}
    removed = [(x, y) for name, master, x, y in start_components
               if name not in kept and not master.startswith("FILLER")]
    for x, y in removed:
        if inside(x, y):
            kinds.add("removed")
            left, top = point(x, y)
            shapes.append(cross(left, top))

    # Router markers
    markers = []
    if arguments.markers:
        text = Path(arguments.markers).read_text()
        markers = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
        if not markers and "violation type" in text:
            sys.exit(f"eco_picture: {arguments.markers} has markers without boxes")
    for x0, y0, x1, y1 in markers:
        x, y = (float(x0) + float(x1)) / 2 * units, (float(y0) + float(y1)) / 2 * units
        if inside(x, y):
            kinds.add("marker")
            left, top = point(x, y)
            shapes.append(f'<circle cx="{left:.1f}" cy="{top:.1f}" r="2.5" fill="#10a010" fill-opacity="0.6"/>')

    shapes += key(arguments.label, kinds, arguments.width)
    height += KEY_HEIGHT
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height}">'
           + "".join(shapes) + "</svg>\n")
    Path(arguments.out).write_text(svg)
    print(f"eco_picture: {len(added)} added cells (red), {len(removed)} removed cells (blue), "
          f"{len(markers)} router markers (green), "
          f"{sum(1 for c in components if c[1] in sizes and sizes[c[1]][0] > 5)} macros, written to {arguments.out}")


if __name__ == "__main__":
    main()
