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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran the drc check")
    parser.add_argument("--grid", default="25x13", help="windows across and up the die")
    parser.add_argument("--die", default="246.996x125.280", help="die size in um")
    parser.add_argument("--layer", default="2/0", help="a layer drawn in every window")
    args = parser.parse_args()

    grid = tuple(int(v) for v in args.grid.split("x"))
    die = tuple(float(v) for v in args.die.split("x"))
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
    print("not judged (column, row from the south-west corner): " + " ".join(f"{c},{r}" for c, r in missing))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
