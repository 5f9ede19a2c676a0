#!/usr/bin/env python3
import argparse
import collections
import os
import statistics
import sys

# kind of line and the number of its tab-separated fields
FIELDS = {"corner": 2, "port": 2, "parasitics": 2, "buffer": 6, "gate": 6, "sink": 7, "other": 5, "buffers": 2, "end": 1}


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
    cells = {}
    drivers = []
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
                _, name, master, cell_level, driver, arrival = fields
                if name in cells:
                    raise TreeError(f"{where}: {name} listed twice")
                cells[name] = (kind, driver, where)
                tree[kind + "s"].append((name, master, level(cell_level, where), number(arrival, where, "arrival"),
                                         driver))
            elif kind == "sink":
                _, sink_kind, pin, sink_level, gates, driver, arrival = fields
                if sink_kind not in ("register", "macro"):
                    raise TreeError(f"{where}: unknown sink kind {sink_kind!r}")
                if pin in pins:
                    raise TreeError(f"{where}: {pin} listed twice")
                pins.add(pin)
                drivers.append((driver, where))
                tree[sink_kind + "s"].append((pin, level(sink_level, where), level(gates, where),
                                              number(arrival, where, "arrival"), driver))
            elif kind == "other":
                drivers.append((fields[4], where))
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
    drivers += [(driver, where) for _, driver, where in cells.values()]
    for driver, where in drivers:
        if driver != tree["port"] and driver not in cells:
            raise TreeError(f"{where}: unknown driver {driver!r}")
    tree["branch"] = branches(cells, tree["port"])
    tree["gate_names"] = {gate[0] for gate in tree["gates"]}
    tree["drivers"] = {name: cell[1] for name, cell in cells.items()}
    return tree


def branches(cells, port):
    # nearest clock gate above each buffer and gate, None in the ungated part
    branch = {}
    for name in cells:
        chain = []
        cell = name
        while cell != port and cell not in branch:
            if cell in chain:
                raise TreeError(f"{cells[name][2]}: the drivers above {name} form a loop")
            chain.append(cell)
            cell = cells[cell][1]
        nearest = None if cell == port else gate_above(cell, cells, branch)
        for item in reversed(chain):
            branch[item] = nearest
            if cells[item][0] == "gate":
                nearest = item
    return branch


def gate_above(driver, cells, branch):
    return driver if cells[driver][0] == "gate" else branch[driver]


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
    for label, gated in (("gated", True), ("ungated", False)):
        part = [entry[3] for entry in registers if (sink_branch(tree, entry[4]) is not None) == gated]
        if part:
            lines.append(f"  {label} registers {len(part)}: insertion min {min(part):.1f}, "
                         f"mean {statistics.mean(part):.1f}, max {max(part):.1f} ps")
    for pin, master, cell_level in tree["others"]:
        lines.append(f"  not followed: {pin} ({master}) at level {cell_level}")
    return lines


def sink_branch(tree, driver):
    if driver == tree["port"]:
        return None
    return driver if driver in tree["gate_names"] else tree["branch"][driver]


def gate_table(tree):
    # per gate: the buffers, registers, macros and gates whose nearest gate it is
    rows = {gate[0]: {"level": gate[2], "arrival": gate[3], "above": tree["branch"][gate[0]], "buffers": 0,
                      "leaves": 0, "registers": 0, "macros": 0, "gates": 0} for gate in tree["gates"]}
    drives_sinks = {entry[4] for entry in tree["registers"] + tree["macros"]}
    for buffer in tree["buffers"]:
        gate = tree["branch"][buffer[0]]
        if gate is not None:
            rows[gate]["buffers"] += 1
            rows[gate]["leaves"] += buffer[0] in drives_sinks
    for kind in ("registers", "macros"):
        for entry in tree[kind]:
            gate = sink_branch(tree, entry[4])
            if gate is not None:
                rows[gate][kind] += 1
    for gate in tree["gates"]:
        if tree["branch"][gate[0]] is not None:
            rows[tree["branch"][gate[0]]]["gates"] += 1
    return rows


def part_lines(buffers, loads):
    trunk = [name for name in buffers if not loads[name]["gate"] + loads[name]["sink"]]
    gate_feeds = [name for name in buffers if loads[name]["gate"]]
    leaves = [name for name in buffers if loads[name]["sink"]]
    registers = sum(loads[name]["register"] for name in leaves)
    lines = [f"    driving buffers only: {len(trunk)}"]
    if gate_feeds:
        lines.append(f"    driving gates: {len(gate_feeds)}, {sum(loads[name]['gate'] for name in gate_feeds)} gates, "
                     f"{sum(1 for name in gate_feeds if loads[name]['buffer'])} of them driving buffers as well")
    register_leaves = [loads[name]["register"] for name in leaves if loads[name]["register"]]
    lines.append(f"    driving registers or macros: {len(leaves)}, "
                 f"{registers / max(1, len(register_leaves)):.1f} registers a leaf, "
                 f"{sum(1 for count in register_leaves if count < 8)} leaves with fewer than 8")
    return lines


def branch_summary(tree, prefixes, top):
    rows = gate_table(tree)
    loads = collections.defaultdict(collections.Counter)
    for entry in tree["buffers"] + tree["gates"]:
        loads[entry[4]]["gate" if entry[0] in tree["gate_names"] else "buffer"] += 1
    for kind in ("registers", "macros"):
        for entry in tree[kind]:
            loads[entry[4]]["sink"] += 1
            loads[entry[4]][kind[:-1]] += 1
    ungated = [buffer[0] for buffer in tree["buffers"] if tree["branch"][buffer[0]] is None]
    gated = [buffer[0] for buffer in tree["buffers"] if tree["branch"][buffer[0]] is not None]
    registers_gated = sum(row["registers"] for row in rows.values())
    lines = [f"branches of the clock tree of {tree['port']} ({len(tree['buffers'])} buffers, "
             f"{len(tree['gates'])} gates)",
             f"  ungated part: {len(ungated)} buffers, {len(tree['registers']) - registers_gated} registers, "
             f"{len(above_gates(tree) & set(ungated))} buffers above a gate"]
    lines += part_lines(ungated, loads)
    lines.append(f"  gated branches: {len(gated)} buffers below {sum(1 for row in rows.values() if row['buffers'])} "
                 f"of {len(rows)} gates, {registers_gated} registers")
    lines += part_lines(gated, loads)
    ranked = sorted(rows.items(), key=lambda item: (-item[1]["buffers"], -item[1]["registers"], item[0]))
    lines.append(f"  gates by buffers below them (first {min(top, len(ranked))}):")
    lines += [gate_line(name, row) for name, row in ranked[:top]]
    for prefix in prefixes:
        chosen = [(name, row) for name, row in ranked if name.startswith(prefix)]
        if not chosen:
            lines.append(f"  gates under {prefix}: none")
            continue
        buffers = [row["buffers"] for _, row in chosen]
        registers = [row["registers"] for _, row in chosen]
        each = len(chosen) > 1
        lines.append(f"  gates under {prefix}: {len(chosen)}, {sum(buffers)} buffers"
                     + (f" ({spread(buffers)} a gate)" if each else "") + f", {sum(registers)} registers"
                     + (f" ({spread(registers)} a gate)" if each else ""))
        if len(chosen) <= top:
            lines += [gate_line(name, row) for name, row in chosen]
    return lines, rows


def above_gates(tree):
    above = set()
    for gate in tree["gates"]:
        driver = gate[4]
        while driver != tree["port"] and driver not in above:
            above.add(driver)
            driver = tree["drivers"][driver]
    return above


def gate_line(name, row):
    return (f"    {name}: level {row['level']}, {row['buffers']} buffers ({row['leaves']} driving sinks), "
            f"{row['registers']} registers" + (f", {row['macros']} macros" if row["macros"] else "")
            + (f", {row['gates']} gates" if row["gates"] else ""))


def write_gates(path, rows):
    with open(path, "w") as handle:
        handle.write("gate\tlevel\tgate_above\tbuffers\tleaf_buffers\tregisters\tmacros\tgates\n")
        for name, row in sorted(rows.items()):
            handle.write(f"{name}\t{row['level']}\t{row['above'] or '-'}\t{row['buffers']}\t{row['leaves']}\t"
                         f"{row['registers']}\t{row['macros']}\t{row['gates']}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trees", nargs="+", help="files of the router's clock tree report, one a corner")
    parser.add_argument("--out")
    parser.add_argument("--gates", help="file for the table of every gate's branch")
    parser.add_argument("--gate-prefix", action="append", default=[],
                        help="list the gates whose names begin so, with their branches")
    parser.add_argument("--top", type=int, default=12, help="gates listed by buffer count")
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
        if len({frozenset(tree["branch"].items()) for tree in trees}) != 1:
            raise TreeError("the corners' files hold different branches")
    except (TreeError, OSError, UnicodeDecodeError) as error:
        for path in (arguments.out, arguments.gates):
            if path and os.path.exists(path):
                os.remove(path)
        sys.exit(f"clock tree: {error}")

    text = []
    for tree in trees:
        text += summary(tree)
    lines, rows = branch_summary(trees[0], arguments.gate_prefix, arguments.top)
    text += lines
    if arguments.gates:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.gates)), exist_ok=True)
        write_gates(arguments.gates, rows)
    print("\n".join(text))
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
