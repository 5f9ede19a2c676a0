#!/usr/bin/env python3
"""Hold a routed DEF to the targets that the sign-off command does not measure."""

import argparse
import gzip
import re
import sys

SLVT_SHARE_MAX = 35.0
HOLD_AREA_SHARE_MAX = 8.0
HOLD_COUNT_MAX = 1500
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise CheckError("no cell sizes in the LEF files")
    return sizes


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                inside = False
            elif inside and stripped.startswith("- "):
                words = stripped.split()
                components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        raise CheckError(f"no COMPONENTS section in {path}")
    return components


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return FLAVOURS[match.group(1)] if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        components = read_components(arguments.def_path)
        counts = {}
        cells = 0
        cell_area = 0.0
        hold_area = 0.0
        hold_count = 0
        for name, master in components:
            kind = flavour(master)
            if kind is None:
                continue
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            if master not in sizes:
                raise CheckError(f"no LEF size for {master}")
            cells += 1
            counts[kind] = counts.get(kind, 0) + 1
            cell_area += sizes[master]
            if name.startswith("hold"):
                hold_count += 1
                hold_area += sizes[master]
        if cells == 0:
            raise CheckError("no standard cells found")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL check could not run: {error}")
        return 2

    failures = 0
    slvt_share = 100.0 * counts.get("SLVT", 0) / cells
    passed = slvt_share <= SLVT_SHARE_MAX
    failures += not passed
    shares = ", ".join(f"{kind} {100.0 * count / cells:.1f} %" for kind, count in sorted(counts.items()))
    print(f"{'PASS' if passed else 'FAIL'} SLVT share: {slvt_share:.2f} % of {cells} cells "
          f"(at most {SLVT_SHARE_MAX:.0f} %; {shares})")

    hold_share = 100.0 * hold_area / cell_area
    passed = hold_share < HOLD_AREA_SHARE_MAX
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} hold buffers: {hold_count} cells, {hold_area:.1f} um2, "
          f"{hold_share:.2f} % of {cell_area:.1f} um2 of cell area (under {HOLD_AREA_SHARE_MAX:.0f} %)")

    passed = hold_count <= HOLD_COUNT_MAX
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} hold buffer count: {hold_count} cells (at most {HOLD_COUNT_MAX})")

    print("targets check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
