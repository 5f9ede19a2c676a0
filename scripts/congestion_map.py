#!/usr/bin/env python3
"""Draw a map of global routing overflow over the floorplan.

Reads the macros, the M8 supply straps and the die from a DEF, and the gcell
edges over capacity from congestion reports of the router, and writes an SVG
(and a PNG beside it where ImageMagick is installed). The picture shows
where the overflow lies against the macro row and the mesh.
"""

import argparse
import re
import shutil
import subprocess
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    macros = []
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(fakeram\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        macros.append((name, master, int(x) / units, int(y) / units))
    straps = []
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit(f"{path}: no SPECIALNETS section")
    for width, x1, y1, x2, y2 in re.findall(
            r"M8\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", special.group(0)):
        y = int(y1) / units
        straps.append((int(x1) / units, y, (int(x2) if x2 != "*" else int(x1)) / units, int(width) / units))
    return die, macros, straps


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_overflow(path):
    edges = []
    with open(path) as handle:
        for line in handle:
            box = re.search(r"bbox\s*=\s*\(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)", line)
            if box:
                edges.append(tuple(float(v) for v in box.groups()))
    return edges


def svg(die, macros, sizes, straps, edges, title, scale):
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    y_of = lambda y: (die[3] - y) * scale
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 30:.0f}">',
             f'<rect x="0" y="0" width="{width:.1f}" height="{height + 30:.1f}" fill="white"/>',
             f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#f4f4f4" stroke="black"/>']
    for x1, y, x2, w in straps:
        parts.append(f'<rect x="{x1 * scale:.1f}" y="{y_of(y + w / 2):.1f}" width="{(x2 - x1) * scale:.1f}" '
                     f'height="{w * scale:.1f}" fill="#b8b8e8"/>')
    for name, master, x, y in macros:
        w, h = sizes.get(master, (10, 10))
        parts.append(f'<rect x="{x * scale:.1f}" y="{y_of(y + h):.1f}" width="{w * scale:.1f}" '
                     f'height="{h * scale:.1f}" fill="#d8e8b0" stroke="#606060"/>')
    for x1, y1, x2, y2 in edges:
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        parts.append(f'<rect x="{(cx - 1.5) * scale:.1f}" y="{y_of(cy + 1.5):.1f}" width="{3 * scale:.1f}" '
                     f'height="{3 * scale:.1f}" fill="red"/>')
    parts.append(f'<text x="6" y="{height + 20:.0f}" font-family="DejaVu Sans" font-size="14">'
                 f'{title}: {len(edges)} gcell edges over capacity (red), M8 straps (blue), macros (green)</text>')
    parts.append("</svg>")
    return "\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--report", action="append", default=[], help="congestion report; none means no overflow")
    parser.add_argument("--title", default="global route")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--out", required=True, help="SVG to write")
    args = parser.parse_args()

    die, macros, straps = read_def(args.def_path)
    if not macros or not straps:
        sys.exit(f"{args.def_path}: found {len(macros)} macros and {len(straps)} M8 straps")
    edges = []
    for report in args.report:
        edges.extend(read_overflow(report))
    with open(args.out, "w") as handle:
        handle.write(svg(die, macros, read_sizes(args.lef), straps, sorted(set(edges)), args.title, args.scale))
    if shutil.which("convert"):
        subprocess.run(["convert", args.out, args.out.rsplit(".", 1)[0] + ".png"], check=True)
    print(f"{args.out}: {len(edges)} overflowed edges, {len(macros)} macros, {len(straps)} M8 straps")


if __name__ == "__main__":
    main()
