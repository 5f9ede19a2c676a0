#!/usr/bin/env python3
"""Write copies of the kit's fakeram Liberty views without their power data.

The specification counts each macro's power as a fixed figure, so the
sign-off power run must not add the energy and leakage that the kit's views
carry. Timing groups and every other attribute are copied unchanged.
"""

import argparse
import os
import re
import sys

POWER_GROUPS = {"internal_power", "leakage_power", "power_lut_template"}
POWER_ATTRIBUTES = {"cell_leakage_power"}
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x256"]


def kit_folder():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        platform = os.path.join(flow, "platforms", "asap7")
    return os.path.join(platform, "lib", "NLDM")


def group_end(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def strip(text):
    group = re.compile(r"^[ \t]*(\w+)\s*\([^)]*\)\s*\{", re.M)
    attribute = re.compile(r"^[ \t]*(\w+)\s*:[^;]*;[ \t]*\n", re.M)
    removed = {}
    pieces = []
    position = 0
    while True:
        match = group.search(text, position)
        if not match:
            break
        name = match.group(1)
        if name in POWER_GROUPS:
            end = group_end(text, match.end() - 1)
            if text.startswith("\n", end):
                end += 1
            pieces.append(text[position:match.start()])
            removed[name] = removed.get(name, 0) + 1
            position = end
        else:
            pieces.append(text[position:match.end()])
            position = match.end()
    pieces.append(text[position:])
    text = "".join(pieces)

    def drop(match):
        if match.group(1) in POWER_ATTRIBUTES:
            removed[match.group(1)] = removed.get(match.group(1), 0) + 1
            return ""
        return match.group(0)

    return attribute.sub(drop, text), removed


def timing_groups(text):
    return len(re.findall(r"^\s*timing\s*\(\s*\)\s*\{", text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", default=kit_folder(), help="folder of the kit's fakeram Liberty files")
    parser.add_argument("--out", default="build/views", help="folder for the stripped views")
    parser.add_argument("macros", nargs="*", default=MACROS)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for macro in arguments.macros:
        source = os.path.join(arguments.kit, macro + ".lib")
        with open(source) as handle:
            original = handle.read()
        stripped, removed = strip(original)

        # a view with power left, or with a timing arc lost, is refused
        if not removed.get("internal_power"):
            sys.exit(f"{source}: no internal_power group found")
        left = re.findall(r"\b(internal_power|leakage_power|cell_leakage_power)\b", stripped)
        if left:
            sys.exit(f"{source}: power data left after stripping: {sorted(set(left))}")
        if timing_groups(stripped) != timing_groups(original):
            sys.exit(f"{source}: timing groups changed")

        target = os.path.join(arguments.out, macro + ".lib")
        with open(target, "w") as handle:
            handle.write(stripped)
        counts = ", ".join(f"{count} {name}" for name, count in sorted(removed.items()))
        print(f"{target}: removed {counts}")


if __name__ == "__main__":
    main()
