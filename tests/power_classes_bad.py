#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys


def write_run(folder, report, instances):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)
    if instances is not None:
        with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
            handle.write(instances)


def hold_net(def_lines):
    inside = False
    for index, line in enumerate(def_lines):
        if line.startswith("NETS "):
            inside = True
        elif inside and line.startswith("    - ") and line.rstrip().endswith(("+ USE SIGNAL", "+ USE SIGNAL ;")):
            words = line.split()
            if len(words) >= 9 and words[2] == "(" and words[3].startswith("hold") and words[4] == "Y":
                return index
    raise SystemExit("no one-line net driven by a hold buffer in the DEF")


def main():
    parser = argparse.ArgumentParser(description="broken copies of the inputs that scripts/power_classes.py must fail")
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

    # the real inputs, and a table that leaves out the cells without signal pins
    case("real", None, shows="absent from instances.tsv: 0.")
    physical = ("DECAP", "FILLER", "TAPCELL")
    kept = [row for row in rows if not row.split("\t")[1].startswith(physical)]
    case("tsv_without_physical", None, instances_copy="".join(kept),
         shows=f"absent from instances.tsv: {len(rows) - len(kept):,}.")

    # power table
    middle = len(instances) // 2
    case("tsv_cut_in_line", "last line is cut off", instances_copy=instances[:instances.index("\t", middle)])
    case("tsv_cut_at_line", "absent from instances.tsv", instances_copy="".join(rows[:len(rows) // 2]))
    bad_row = next(index for index, row in enumerate(rows) if row.startswith("hold"))
    fields = rows[bad_row].split("\t")
    fields[3] = fields[3] + "x"
    case("tsv_bad_number", "unparsed number", instances_copy="".join(rows[:bad_row] + ["\t".join(fields)] + rows[bad_row + 1:]))
    case("tsv_no_column", "missing column leakage_w", instances_copy=instances.replace("leakage_w", "leak_w", 1))
    case("tsv_missing", "missing file", instances_copy=None)

    # report
    without_total = json.loads(json.dumps(report))
    del without_total["figures"]["power_mw"]
    case("report_no_power", "no figure power_mw", report_copy=without_total)
    off_total = json.loads(json.dumps(report))
    off_total["figures"]["power_mw"] *= 1.01
    case("report_total_off", "differs from report.json power_mw", report_copy=off_total)

    # layout
    count_line = next(index for index, line in enumerate(def_lines) if line.startswith("COMPONENTS "))
    dropped = next(index for index in range(count_line, len(def_lines)) if def_lines[index].startswith("    - hold"))
    declared = int(def_lines[count_line].split()[1])
    missing = def_lines[:count_line] + [f"COMPONENTS {declared - 1} ;\n"] + def_lines[count_line + 1:dropped] + def_lines[dropped + 1:]
    case("def_missing_instance", "absent from the DEF", def_copy=missing)
    net = hold_net(def_lines)
    words = def_lines[net].split()
    dangling = def_lines[:net] + [f"    - {words[1]} ( {words[3]} Y ) + USE SIGNAL\n"] + def_lines[net + 1:]
    case("def_hold_ends_nowhere", "chain ends nowhere", def_copy=dangling)
    garbled = list(def_lines)
    garbled[net + 1] = "      ROUTED" + garbled[net + 1].split("ROUTED", 1)[-1]
    case("def_unparsed_line", "unparsed line in NETS", def_copy=garbled)

    missed = 0
    for name, folder, def_path, expected, shows in cases:
        result = subprocess.run(command + [folder, "--def", def_path, "--json", os.path.join(folder, "classes.json")],
                                capture_output=True, text=True)
        message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
        if expected is None:
            passed = result.returncode == 0 and shows in " ".join(result.stdout.split())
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
