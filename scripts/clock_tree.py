#!/usr/bin/env python3
import argparse
import collections
import os
import statistics
import sys

# kind of line and the number of its tab-separated fields
FIELDS = {"corner": 2, "port": 2, "parasitics": 2, "buffer": 5, "gate": 5, "sink": 6, "other": 4, "buffers": 2, "end": 1}


class TreeError(Exception):
    pass


def number(text, where, what):
    try:
        value = float(text)
    except ValueError:
        raise TreeError(f"{where}: {what} is not a number: {text!r}") from None
    if value != value or abs(value) > 1e5:
        raise TreeError(f"{where}: {what} is out of range: {text!r}")
    return value


def level(text, where):
    if not text.isdigit():
        raise TreeError(f"{where}: no level: {text!r}")
    return int(text)


def read_tree(path):
    if not os.path.isfile(path):
        raise TreeError(f"{path} is missing")
    tree = {"path": path, "buffers": [], "gates": [], "registers": [], "macros": [], "others": []}
    pins = set()
    ended = False
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            where = f"{path}:{number_of_line}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise TreeError(f"{where}: a line after the end")
            if kind not in FIELDS or len(fields) != FIELDS[kind]:
                raise TreeError(f"{where}: unparsed line: {line.strip()!r}")
            if kind in ("corner", "port", "parasitics"):
                if kind in tree:
                    raise TreeError(f"{where}: a second {kind} line")
                tree[kind] = fields[1]
            elif kind in ("buffer", "gate"):
                _, name, master, cell_level, arrival = fields
                tree[kind + "s"].append((name, master, level(cell_level, where), number(arrival, where, "arrival")))
            elif kind == "sink":
                _, sink_kind, pin, sink_level, gates, arrival = fields
                if sink_kind not in ("register", "macro"):
                    raise TreeError(f"{where}: unknown sink kind {sink_kind!r}")
                if pin in pins:
                    raise TreeError(f"{where}: {pin} listed twice")
                pins.add(pin)
                tree[sink_kind + "s"].append((pin, level(sink_level, where), level(gates, where),
                                              number(arrival, where, "arrival")))
            elif kind == "other":
                tree["others"].append((fields[1], fields[2], level(fields[3], where)))
            elif kind == "buffers":
                if not fields[1].isdigit():
                    raise TreeError(f"{where}: buffer count is not a number: {fields[1]!r}")
                tree["buffer_count"] = int(fields[1])
            else:
                ended = True
    if not ended:
        raise TreeError(f"{path} ends before its end line")
    for key in ("corner", "port", "parasitics", "buffer_count"):
        if key not in tree:
            raise TreeError(f"{path}: no {key.replace('_', ' ')} line")
    if tree["buffer_count"] != len(tree["buffers"]):
        raise TreeError(f"{path}: {len(tree['buffers'])} buffer lines against a count of {tree['buffer_count']}")
    if not tree["buffers"]:
        raise TreeError(f"{path}: the tree has no buffers")
    if not tree["registers"]:
        raise TreeError(f"{path}: the tree reaches no register")
    return tree


def spread(values):
    return f"{min(values)} to {max(values)}" if min(values) != max(values) else f"{min(values)}"


def summary(tree):
    registers = tree["registers"]
    arrivals = [entry[3] for entry in registers]
    levels = collections.Counter(entry[1] for entry in registers)
    masters = collections.Counter(entry[1] for entry in tree["buffers"])
    lines = [f"clock tree of {tree['port']}, {tree['corner']} corner, {tree['parasitics']} parasitics ({tree['path']})",
             f"  clock buffers {len(tree['buffers'])} ("
             + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + f"), clock gates {len(tree['gates'])}",
             f"  register sinks {len(registers)}: levels {spread(list(levels))} ("
             + ", ".join(f"{count} at {value}" for value, count in sorted(levels.items())) + ")"]
    if tree["macros"]:
        macro_levels = [entry[1] for entry in tree["macros"]]
        macro_arrivals = [entry[3] for entry in tree["macros"]]
        lines.append(f"  macro clock pins {len(tree['macros'])}: levels {spread(macro_levels)}, "
                     f"arrival {min(macro_arrivals):.1f} to {max(macro_arrivals):.1f} ps")
    lines.append(f"  insertion at the registers: min {min(arrivals):.1f}, mean {statistics.mean(arrivals):.1f}, "
                 f"max {max(arrivals):.1f} ps")
    lines.append(f"  skew over the registers (latest less earliest arrival): {max(arrivals) - min(arrivals):.1f} ps")
    for pin, master, cell_level in tree["others"]:
        lines.append(f"  not followed: {pin} ({master}) at level {cell_level}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trees", nargs="+", help="files of the router's clock tree report, one a corner")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        trees = [read_tree(path) for path in arguments.trees]
        corners = [tree["corner"] for tree in trees]
        if len(set(corners)) != len(corners):
            raise TreeError(f"a corner given twice: {', '.join(corners)}")
        ports = {tree["port"] for tree in trees}
        if len(ports) != 1:
            raise TreeError(f"trees of different ports: {', '.join(sorted(ports))}")
        shapes = {(len(tree["buffers"]), len(tree["gates"]), len(tree["registers"]), len(tree["macros"])) for tree in trees}
        if len(shapes) != 1:
            raise TreeError("the corners' files hold different trees")
    except (TreeError, OSError, UnicodeDecodeError) as error:
        if arguments.out and os.path.exists(arguments.out):
            os.remove(arguments.out)
        sys.exit(f"clock tree: {error}")

    text = []
    for tree in trees:
        text += summary(tree)
    print("\n".join(text))
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
