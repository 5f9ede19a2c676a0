#!/usr/bin/env python3
"""Each broken copy of a changed DEF must fail the mask comparison with the
base where the true copy passes."""
import argparse
import os
import re
import subprocess
import sys


def run(command, changed):
    return subprocess.run(command + ["--changed", changed], capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    os.makedirs(args.work, exist_ok=True)
    with open(args.changed) as handle:
        text = handle.read()
    if run(command, args.changed).returncode != 0:
        print("FAIL mask changes bad inputs: the true copy does not pass")
        return 1

    # a cell moved by one site, a supply strap moved, a signal wire on M8
    copies = {}
    cell = re.search(r"^(\s*- \S+ \S+ \+ PLACED \( )(\d+)( \d+ \) \w+ ;)$", text, re.M)
    copies["cell_moved"] = text[:cell.start()] + f"{cell.group(1)}{int(cell.group(2)) + 54}{cell.group(3)}" + text[cell.end():]
    strap = re.search(r"^(\s*\+ ROUTED M8 \d+ \+ SHAPE STRIPE \( )(\d+)", text, re.M) or \
        re.search(r"^(\s*NEW M8 \d+ \+ SHAPE STRIPE \( )(\d+)", text, re.M)
    copies["supply_strap_moved"] = text[:strap.start()] + f"{strap.group(1)}{int(strap.group(2)) + 100}" + text[strap.end():]
    wire = re.search(r"^(\s*NEW M7 )(\( \d+ \d+ \) \( \S+ \S+ \))", text, re.M)
    copies["signal_on_m8"] = text[:wire.start()] + f"{wire.group(1)}{wire.group(2)}\n      NEW M8 {wire.group(2)}" + text[wire.end():]

    missed = 0
    for name, copy in copies.items():
        path = os.path.join(args.work, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(copy)
        result = run(command, path)
        caught = result.returncode != 0
        print(f"{name}: {'caught' if caught else 'not caught'}")
        for line in result.stdout.splitlines():
            if line.startswith("FAIL"):
                print(f"  {line}")
        missed += not caught
        os.remove(path)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
