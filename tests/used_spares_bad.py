#!/usr/bin/env python3
"""Each broken copy of a metal-only change's record must fail the floorplan
check of the changed layout with a finding that the true record does not give."""
import argparse
import os
import re
import subprocess
import sys


def failures(command, record):
    result = subprocess.run(command + ["--used-spares", record], capture_output=True, text=True)
    return {line for line in result.stdout.splitlines() if line.startswith("FAIL")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    os.makedirs(args.work, exist_ok=True)
    with open(args.record) as handle:
        lines = handle.read().splitlines()
    used = [line for line in lines if line.startswith("spare ")]
    if not used:
        print("FAIL used-spares bad inputs: the record names no spare")
        return 1

    # one used spare left out, and one unused spare named as used
    names = {line.split()[1] for line in used}
    number = re.match(r"spare_(\d\d)_", used[0].split()[1]).group(1)
    unused = next(f"spare_{number}_{kind}" for kind in ("xor2x1_0", "oa21x2_0", "aoi22x1_0", "bufx2_0")
                  if f"spare_{number}_{kind}" not in names)
    copies = {
        "spare_left_out": [line for line in lines if line != used[0]],
        "unused_spare_named": lines + [f"spare {unused} unused: -> none"],
    }
    design = failures(command, args.record)
    missed = 0
    for name, text in copies.items():
        path = os.path.join(args.work, f"{name}.txt")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        new = failures(command, path) - design
        print(f"{name}: {'caught' if new else 'not caught'}")
        for line in sorted(new):
            print(f"  {line}")
        missed += not new
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
