#!/usr/bin/env python3
"""Draw a map of global routing overflow over the floorplan.

Reads the macros, the M8 supply straps and the die from a DEF, and the gcell
edges over capacity from congestion reports of the router, and writes an SVG
(and a PNG beside it where ImageMagick is installed). The picture shows
where the overflow lies against the macro row and the mesh. Given the
gcell grid that flow/congestion_grid.tcl writes, each gcell is shaded by
the larger of its horizontal and vertical usage over capacity.
"""

import argparse
import base64
import re
import shutil
import struct
import subprocess
import sys
import zlib


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(fakeram\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        macros.append((name, master, int(x) / units, int(y) / units, orient))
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
    """Each macro's size and the layers that its obstructions cover."""
    sizes = {}
    blocked = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)
            blocked[name] = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return sizes, blocked


def read_overflow(path):
    edges = []
    with open(path) as handle:
        for line in handle:
            box = re.search(r"bbox\s*=\s*\(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)", line)
            if box:
                edges.append(tuple(float(v) for v in box.groups()))
    return edges


def read_grid(path):
    layers = None
    cells = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("# x0"):
                layers = [tuple(entry.split(":")) for entry in line.split(" of ", 1)[1].split()]
                continue
            if line.startswith("#") or not line.strip():
                continue
            values = [float(v) for v in line.split()]
            if layers is None or len(values) != 4 + 2 * len(layers):
                sys.exit(f"{path}: unparsed line {line.strip()}")
            cells.append(values)
    if not cells:
        sys.exit(f"{path}: no gcells")
    return layers, cells


def gcell_fills(grid, macros, sizes, blocked):
    """Usage over capacity of each gcell, the larger of its two directions.
    Over a macro the layers of its obstructions are left out, since they hold
    no routing there."""
    layers, cells = grid
    boxes = [(x, y, x + sizes[m][0], y + sizes[m][1], blocked.get(m, set())) for _, m, x, y, _ in macros if m in sizes]
    fills = []
    for cell in cells:
        cx, cy = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        skip = set()
        for x0, y0, x1, y1, names in boxes:
            if x0 <= cx <= x1 and y0 <= cy <= y1:
                skip = names
                break
        sums = {"H": [0.0, 0.0], "V": [0.0, 0.0]}
        for index, (name, direction) in enumerate(layers):
            if name in skip:
                continue
            sums[direction][0] += cell[4 + 2 * index]
            sums[direction][1] += cell[5 + 2 * index]
        fills.append((cell[:4], max(fill(*sums["H"]), fill(*sums["V"]))))
    return fills


# usage over capacity: white, yellow at half, orange at 80 %, red at 100 %
SHADES = [(0.0, (255, 255, 255)), (0.5, (255, 236, 120)), (0.8, (255, 150, 40)), (1.0, (200, 0, 0))]


def shade(ratio):
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, a), (high, b) in zip(SHADES, SHADES[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(round(x + (y - x) * part) for x, y in zip(a, b))
    return SHADES[-1][1]


def fill(capacity, usage):
    return usage / capacity if capacity > 0 else (1.0 if usage > 0 else 0.0)


def edge_strips(grid, macros, sizes, master, width):
    """Usage over capacity beside the pin edge of each macro of one master,
    which lies west in R0 (N) and east in MY (FN), on each layer and over all
    of them, in the gcells whose centres lie within width of the edge."""
    layers, cells = grid
    lines = []
    for name, kind, x, y, orient in macros:
        if kind != master:
            continue
        w, h = sizes[kind]
        low, high = (x - width, x) if orient in ("N", "FS") else (x + w, x + w + width)
        side = "west" if orient in ("N", "FS") else "east"
        sums = [[0.0, 0.0] for _ in layers]
        count = 0
        for cell in cells:
            cx, cy = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
            if low <= cx <= high and y <= cy <= y + h:
                count += 1
                for index in range(len(layers)):
                    sums[index][0] += cell[4 + 2 * index]
                    sums[index][1] += cell[5 + 2 * index]
        if not count:
            sys.exit(f"no gcell beside the pin edge of {name}")
        total = [sum(s[0] for s in sums), sum(s[1] for s in sums)]
        by_layer = ", ".join(f"{name_}:{100 * fill(*s):.0f}" for (name_, _), s in zip(layers, sums))
        lines.append(f"{name} pin edge {side}, {count} gcells within {width} um: "
                     f"{100 * fill(*total):.1f} % of all tracks used ({by_layer} %)")
    return lines


def grid_png(die, fills, scale):
    """PNG of the gcells at the picture's scale, as bytes."""
    width = round((die[2] - die[0]) * scale)
    height = round((die[3] - die[1]) * scale)
    rows = [bytearray(b"\xf4" * (3 * width)) for _ in range(height)]
    for (x0, y0, x1, y1), ratio in fills:
        colour = bytes(shade(ratio))
        left, right = round((x0 - die[0]) * scale), round((x1 - die[0]) * scale)
        top, bottom = round((die[3] - y1) * scale), round((die[3] - y0) * scale)
        for row in range(max(top, 0), min(bottom, height)):
            rows[row][3 * left:3 * right] = colour * (right - left)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
            chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def grid_summary(fills):
    return {limit: sum(1 for _, ratio in fills if ratio >= limit) for limit in (0.8, 0.9, 1.0)}, len(fills)


def svg(die, macros, sizes, straps, edges, title, scale, fills=None):
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    y_of = lambda y: (die[3] - y) * scale
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" xmlns:xlink="http://www.w3.org/1999/xlink" '
             f'width="{width:.0f}" height="{height + 30:.0f}">',
             f'<rect x="0" y="0" width="{width:.1f}" height="{height + 30:.1f}" fill="white"/>',
             f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#f4f4f4" stroke="black"/>']
    if fills:
        data = base64.b64encode(grid_png(die, fills, scale)).decode()
        parts.append(f'<image x="0" y="0" width="{round(width)}" height="{round(height)}" '
                     f'xlink:href="data:image/png;base64,{data}"/>')
    for x1, y, x2, w in ([] if fills else straps):
        parts.append(f'<rect x="{x1 * scale:.1f}" y="{y_of(y + w / 2):.1f}" width="{(x2 - x1) * scale:.1f}" '
                     f'height="{w * scale:.1f}" fill="#b8b8e8"/>')
    for name, master, x, y, _ in macros:
        w, h = sizes.get(master, (10, 10))
        parts.append(f'<rect x="{x * scale:.1f}" y="{y_of(y + h):.1f}" width="{w * scale:.1f}" '
                     f'height="{h * scale:.1f}" fill="{"none" if fills else "#d8e8b0"}" stroke="#606060"/>')
    for x1, y1, x2, y2 in edges:
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        parts.append(f'<rect x="{(cx - 1.5) * scale:.1f}" y="{y_of(cy + 1.5):.1f}" width="{3 * scale:.1f}" '
                     f'height="{3 * scale:.1f}" fill="red"/>')
    if fills:
        counts, total = grid_summary(fills)
        legend = (f'{title}: usage (yellow 50 %, orange 80 %, red 100 %), '
                  f'{counts[0.9]} gcells at 90 % or more, {len(edges)} edges over')
    else:
        legend = f'{title}: {len(edges)} gcell edges over capacity (red), M8 straps (blue), macros (green)'
    parts.append(f'<text x="6" y="{height + 20:.0f}" font-family="DejaVu Sans" font-size="14">{legend}</text>')
    parts.append("</svg>")
    return "\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--report", action="append", default=[], help="congestion report; none means no overflow")
    parser.add_argument("--title", default="global route")
    parser.add_argument("--grid", help="gcell capacity and usage from flow/congestion_grid.tcl")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--edge-master", help="with --grid, report usage beside this macro's pin edges")
    parser.add_argument("--edge-um", type=float, default=2.0, help="width of the strip beside a pin edge")
    parser.add_argument("--out", required=True, help="SVG to write")
    args = parser.parse_args()

    die, macros, straps = read_def(args.def_path)
    if not macros or not straps:
        sys.exit(f"{args.def_path}: found {len(macros)} macros and {len(straps)} M8 straps")
    edges = []
    for report in args.report:
        edges.extend(read_overflow(report))
    sizes, blocked = read_sizes(args.lef)
    fills = gcell_fills(read_grid(args.grid), macros, sizes, blocked) if args.grid else None
    with open(args.out, "w") as handle:
        handle.write(svg(die, macros, sizes, straps, sorted(set(edges)), args.title, args.scale, fills))
    if shutil.which("convert"):
        subprocess.run(["convert", args.out, args.out.rsplit(".", 1)[0] + ".png"], check=True)
    print(f"{args.out}: {len(edges)} overflowed edges, {len(macros)} macros, {len(straps)} M8 straps")
    if fills:
        counts, total = grid_summary(fills)
        print(f"{args.out}: {total} gcells, " +
              ", ".join(f"{count} at {round(100 * limit)} % or more" for limit, count in counts.items()))
        if args.edge_master:
            for line in edge_strips(read_grid(args.grid), macros, sizes, args.edge_master, args.edge_um):
                print(line)


if __name__ == "__main__":
    main()
