#!/usr/bin/env python3
"""Count the die windows that several sign-off DRC runs judged together.

Each run's drc folder holds one clipped GDS per window that its deck ran on.
A window is placed on the die's grid of windows by the centre of its clipped
cell layers, and the union over the runs is reported with each run's judged
markers. A run without a report, a drc check or any window fails.
"""

import argparse
import glob
import json
import os
import re
import sys


def window_cells(folder, grid, die, layer):
    import klayout.db as kdb

    columns, rows = grid
    width = die[0] / columns
    height = die[1] / rows
    found = set()
    for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        layout = kdb.Layout()
        layout.read(path)
        index = layout.find_layer(*layer)
        if index is None:
            raise SystemExit(f"{path}: no layer {layer[0]}/{layer[1]}")
        region = kdb.Region(layout.top_cell().begin_shapes_rec(index))
        if region.is_empty():
            raise SystemExit(f"{path}: layer {layer[0]}/{layer[1]} is empty")
        # the window is the grid cell that holds most of the shapes, since
        # cells that straddle its edges are drawn whole
        votes = {}
        for polygon in region.each():
            centre = polygon.bbox().to_dtype(layout.dbu).center()
            cell = (min(columns - 1, int(centre.x // width)), min(rows - 1, int(centre.y // height)))
            votes[cell] = votes.get(cell, 0) + 1
        column, row = max(votes, key=votes.get)
        found.add((column, row))
    return found


def macro_windows(def_path, lef_paths, grid, die):
    """Windows of which more than half lies over macros, which have no layout."""
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    macros = []
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if master in sizes:
            macros.append((int(x) / units, int(y) / units) + sizes[master])
    if not macros:
        raise SystemExit(f"{def_path}: no macro of the LEFs given")
    columns, rows = grid
    width, height = die[0] / columns, die[1] / rows
    found = set()
    for column in range(columns):
        for row in range(rows):
            x0, y0 = column * width, row * height
            covered = sum(max(0.0, min(x0 + width, x + w) - max(x0, x)) * max(0.0, min(y0 + height, y + h) - max(y0, y))
                          for x, y, w, h in macros)
            if covered > 0.5 * width * height:
                found.add((column, row))
    return found


def def_die(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    x0, y0, x1, y1 = (int(v) / int(units.group(1)) for v in area.groups())
    return (x1 - x0, y1 - y0)


def report_grid(runs, die):
    """The grid from the deck's note of the die's window count, as the pair
    of factors whose ratio lies nearest the die's aspect."""
    totals = set()
    for run in runs:
        try:
            with open(os.path.join(run, "report.json")) as handle:
                notes = json.load(handle)["checks"]["drc"].get("notes", [])
        except (OSError, ValueError, KeyError):
            continue
        for note in notes:
            match = re.search(r"of the die's (\d+) windows", note)
            if match:
                totals.add(int(match.group(1)))
    if len(totals) != 1:
        raise SystemExit(f"no single window count in the runs' drc notes: {sorted(totals)}")
    total = totals.pop()
    aspect = die[0] / die[1]
    pairs = [(columns, total // columns) for columns in range(1, total + 1) if total % columns == 0]
    return min(pairs, key=lambda pair: abs(pair[0] / pair[1] - aspect))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran the drc check")
    parser.add_argument("--grid", help="windows across and up the die; by default the factors of the runs' "
                        "window count nearest the die's aspect")
    parser.add_argument("--die", help="die size in um; by default the DIEAREA of --def")
    parser.add_argument("--layer", default="2/0", help="a layer drawn in every window")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, to tell the windows over macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, with --def")
    args = parser.parse_args()

    if args.die:
        die = tuple(float(v) for v in args.die.split("x"))
    elif args.def_path:
        die = def_die(args.def_path)
    else:
        raise SystemExit("no die size: give --die or --def")
    if args.grid:
        grid = tuple(int(v) for v in args.grid.split("x"))
    else:
        grid = report_grid(args.runs, die)
    layer = tuple(int(v) for v in args.layer.split("/"))
    union = set()
    failed = False
    print("run\tseed\twindows\tnew\tjudged markers\tverdict")
    for run in args.runs:
        try:
            with open(os.path.join(run, "report.json")) as handle:
                report = json.load(handle)
            drc = report["checks"]["drc"]
            markers = drc["figures"]["drc_violations"]["value"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{run}: no drc result ({error})")
            failed = True
            continue
        seed = "default"
        command = os.path.join(run, "seed.txt")
        if os.path.exists(command):
            seed = open(command).read().strip()
        cells = window_cells(run, grid, die, layer)
        if not cells:
            print(f"{run}: no windows")
            failed = True
            continue
        new = cells - union
        union |= cells
        print(f"{run}\t{seed}\t{len(cells)}\t{len(new)}\t{markers}\t{drc['status']}")
        failed |= drc["status"] != "pass" or markers != 0
    total = grid[0] * grid[1]
    print(f"windows judged together: {len(union)} of {total} ({100.0 * len(union) / total:.1f} %)")
    missing = sorted(set((c, r) for c in range(grid[0]) for r in range(grid[1])) - union)
    if args.def_path:
        over = macro_windows(args.def_path, args.lef, grid, die)
        logic = total - len(over)
        judged = len(union - over)
        print(f"windows mostly over macros: {len(over)}, of which judged {len(union & over)}")
        print(f"other windows judged: {judged} of {logic} ({100.0 * judged / logic:.1f} %)")
    print("not judged (column, row from the south-west corner): " + " ".join(f"{c},{r}" for c, r in missing))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
