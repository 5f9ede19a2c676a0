#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

WINDOW = "u_front.u_window."
MOVED = "u_front.u_moved."


def unescape(name):
    return name.replace("\\", "")


def write_run(folder, report, instances):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    if report is not None:
        with open(os.path.join(folder, "report.json"), "w") as handle:
            json.dump(report, handle)
    if instances is not None:
        with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
            handle.write(instances)


def window_components(def_lines):
    gates = set()
    others = set()
    inside = False
    for line in def_lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            name = unescape(words[1])
            if name.startswith(WINDOW):
                (gates if words[2].startswith("ICG") else others).add(name)
    if not gates or not others:
        raise SystemExit("no window gate or flop in the DEF")
    return gates, others


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def renamed(def_lines, rows, names, new_name):
    # every DEF token and table row of the named cells takes its new name
    def_copy = []
    for line in def_lines:
        if WINDOW in line:
            indent = line[:len(line) - len(line.lstrip())]
            words = [escape(new_name(unescape(word))) if unescape(word) in names else word for word in line.split()]
            line = indent + " ".join(words) + "\n"
        def_copy.append(line)
    table = []
    for row in rows:
        name, rest = row.split("\t", 1)
        table.append(new_name(name) + "\t" + rest if name in names else row)
    return def_copy, "".join(table)


def moved(name):
    return MOVED + name[len(WINDOW):]


def statement_of(def_lines, index):
    start = index
    while not def_lines[start].lstrip().startswith("- "):
        start -= 1
    end = index
    while not def_lines[end].rstrip().endswith(";"):
        end += 1
    return start, end


def gate_net(def_lines, gate):
    escaped = escape(gate)
    inside = False
    for index, line in enumerate(def_lines):
        if line.startswith("NETS "):
            inside = True
        elif inside and (f"( {escaped} GCLK )" in line or f"( {gate} GCLK )" in line):
            start, end = statement_of(def_lines, index)
            return start, end, def_lines[start].split()[1], escaped
    raise SystemExit(f"no net on {gate} GCLK in the DEF")


def logic_pin(def_lines):
    for line in def_lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "-" and words[2].startswith("AND2x2"):
            return words[1], "A"
    raise SystemExit("no AND2x2 cell in the DEF")


def main():
    parser = argparse.ArgumentParser(description="broken copies of the inputs that scripts/window_power.py must fail")
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = [word for word in arguments.check if word != "--"]

    with open(os.path.join(arguments.run, "report.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(arguments.run, "power", "instances.tsv")) as handle:
        instances = handle.read()
    rows = instances.splitlines(keepends=True)
    with open(arguments.def_path) as handle:
        def_lines = handle.readlines()
    gates, others = window_components(def_lines)

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    cases = []

    def case(name, expected, report_copy=report, instances_copy=instances, def_copy=None, shows=None):
        folder = os.path.join(arguments.work, name)
        write_run(folder, report_copy, instances_copy)
        def_path = arguments.def_path
        if def_copy is not None:
            def_path = os.path.join(folder, "layout.def")
            with open(def_path, "w") as handle:
                handle.writelines(def_copy)
        cases.append((name, folder, def_path, expected, shows))

    case("real", None, shows="window total")

    # power table
    middle = len(instances) // 2
    case("tsv_cut_in_line", "last line is cut off", instances_copy=instances[:instances.index("\t", middle)])
    case("tsv_cut_at_line", "absent from instances.tsv", instances_copy="".join(rows[:len(rows) // 2]))
    flop_row = next(index for index, row in enumerate(rows) if row.split("\t", 1)[0] in others)
    fields = rows[flop_row].rstrip("\n").split("\t")
    extra = "\t".join(fields[:3] + ["0.0"] + fields[3:]) + "\n"
    case("tsv_unparsed_line", "fields, expected", instances_copy="".join(rows[:flop_row] + [extra] + rows[flop_row + 1:]))
    gate_row = next(index for index, row in enumerate(rows) if row.split("\t", 1)[0] in gates)
    fields = rows[gate_row].split("\t")
    fields[3] = fields[3] + "x"
    case("tsv_bad_number", "unparsed number", instances_copy="".join(rows[:gate_row] + ["\t".join(fields)] + rows[gate_row + 1:]))
    case("tsv_missing", "missing file", instances_copy=None)

    # report
    case("report_missing", "missing file", report_copy=None)
    off_total = json.loads(json.dumps(report))
    off_total["figures"]["power_mw"] *= 1.01
    case("report_total_off", "report.json power_mw", report_copy=off_total)

    # layout
    # gates are found by their cell wherever they sit in the window
    def_copy, table = renamed(def_lines, rows, gates,
                              lambda name: WINDOW + "g_pair[" + str(sorted(gates).index(name)) + "].u_gate.u_icg")
    case("gate_renamed", None, instances_copy=table, def_copy=def_copy, shows="g_pair[0].u_gate.u_icg")
    def_copy, table = renamed(def_lines, rows, gates, moved)
    case("no_gate", "no clock gate", instances_copy=table, def_copy=def_copy)
    def_copy, table = renamed(def_lines, rows, others, moved)
    case("no_flops", "no flip-flops under", instances_copy=table, def_copy=def_copy)
    gate = sorted(gates)[0]
    start, end, net, escaped = gate_net(def_lines, gate)
    cut = def_lines[:start] + [f"    - {net} ( {escaped} GCLK ) + USE CLOCK ;\n"] + def_lines[end + 1:]
    case("branch_without_load", "has no load", def_copy=cut)
    instance, pin = logic_pin(def_lines)
    into_logic = def_lines[:start] + [f"    - {net} ( {escaped} GCLK ) ( {instance} {pin} ) + USE CLOCK ;\n"] + def_lines[end + 1:]
    case("branch_into_logic", "neither a buffer, an inverter nor a clock pin", def_copy=into_logic)
    garbled = list(def_lines)
    routed = next(index for index in range(end + 1, len(def_lines)) if "ROUTED" in def_lines[index])
    garbled[routed] = "      ROUTED" + garbled[routed].split("ROUTED", 1)[-1]
    case("def_unparsed_line", "unparsed line in NETS", def_copy=garbled)

    missed = 0
    for name, folder, def_path, expected, shows in cases:
        result = subprocess.run(command + [folder, "--def", def_path, "--json", os.path.join(folder, "window.json")],
                                capture_output=True, text=True)
        message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
        if expected is None:
            passed = result.returncode == 0 and shows in result.stdout
        else:
            passed = result.returncode == 1 and expected in message
        print(f"{name}: {'as expected' if passed else 'MISSED'} (exit {result.returncode}) {message}")
        # a layout copy is large, so it is kept only for a miss
        if passed and def_path != arguments.def_path:
            os.remove(def_path)
        missed += not passed
    print(f"{len(cases) - missed} of {len(cases)} cases as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
