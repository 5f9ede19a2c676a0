#!/usr/bin/env python3
"""Group the failing points of an equivalence run of one netlist against
changed RTL: the registers and outputs whose next value the change reaches."""
import argparse
import re
import sys


def group(name):
    name = re.sub(r"\$_\w+$", "", name.split(":")[0])
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the equivalence run's log")
    args = parser.parse_args()
    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL changed cones: {error}")
        return 1
    summary = [line for line in lines if re.match(r"equiv: \d+ of \S+ failing points listed", line)]
    points = [line.split("equiv: failing ", 1)[1] for line in lines if line.startswith("equiv: failing ")]
    if not summary or not points:
        print("FAIL changed cones: the run lists no failing points")
        return 1
    listed, found, undecided = re.match(r"equiv: (\d+) of (\S+) failing points listed, (\S+) undecided", summary[0]).groups()
    if found != listed or undecided not in ("0", "None") or int(listed) != len(points):
        print(f"FAIL changed cones: {summary[0]}, {len(points)} read")
        return 1
    groups = {}
    for point in points:
        groups.setdefault(group(point), []).append(point)
    print(f"{len(points)} points that the change reaches, in {len(groups)} groups")
    for name, members in sorted(groups.items()):
        bits = sorted({int(bit) for point in members for bit in re.findall(r"\[(\d+)\]\$", point)})
        print(f"{len(members):4d}  {name}" + (f"  bits {','.join(map(str, bits))}" if bits else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
