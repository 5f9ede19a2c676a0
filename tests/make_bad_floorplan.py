#!/usr/bin/env python3
import argparse
import os
import re
import sys


def move_pin(text, name, to_edge):
    die = [int(n) for n in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"no pin {name}")
    x, y = int(match.group(2)), int(match.group(3))
    if to_edge == "east":
        x = die[2]
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def turn_macro(text, pattern, orient):
    regex = re.compile(r"(- \S*" + pattern + r"\S* fakeram_\S+ \+ FIXED \( \d+ \d+ \) )(\w+)")
    match = regex.search(text)
    if not match:
        raise SystemExit(f"no macro {pattern}")
    return text[:match.start()] + match.group(1) + orient + text[match.end():]


def move_component(text, name_pattern, dx, dy):
    regex = re.compile(r"(- (\S*" + name_pattern + r"\S*) (SDFH\S+) \+ PLACED \( )(\d+) (\d+)( \))")
    match = regex.search(text)
    if not match:
        raise SystemExit(f"no component {name_pattern}")
    x = int(match.group(4)) + dx
    y = int(match.group(5)) + dy
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(6)}" + text[match.end():]


def into_keep_out(text, macro_pattern):
    macro = re.search(r"- \S*" + macro_pattern + r"\S* fakeram_\S+ \+ FIXED \( (\d+) (\d+) \)", text)
    cell = re.search(r"(- (\S+) (INVx\S+|BUFx\S+) \+ PLACED \( )(\d+) (\d+)( \))", text)
    if not macro or not cell:
        raise SystemExit("no macro or cell for the keep-out case")
    x = int(macro.group(1)) - 500
    y = int(macro.group(2)) + 10000
    return text[:cell.start()] + f"{cell.group(1)}{x} {y}{cell.group(6)}" + text[cell.end():]


CASES = {
    "pin_on_wrong_edge": lambda t: move_pin(t, "in_valid", "east"),
    "macro_mirrored_in_x": lambda t: turn_macro(t, "u_sram_lb1_even", "FS"),
    "scan_flop_moved_far": lambda t: move_component(t, r"u_back\.u_output\.", 0, -60000),
    "cell_in_keep_out": lambda t: into_keep_out(t, "u_sram_rt1_even"),
}


def main():
    parser = argparse.ArgumentParser(description="placed DEFs that each break one floorplan or scan target")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.def_file) as handle:
        text = handle.read()
    os.makedirs(arguments.out, exist_ok=True)
    for name, mutate in CASES.items():
        path = os.path.join(arguments.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(mutate(text))
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
