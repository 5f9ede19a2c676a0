#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise SystemExit(f"wire delay bad inputs: {what}: the text to change is not found once")
    return text.replace(old, new)


def table_cell(text, row_case, length, column, value):
    # the figure in one row and column of the Wire delay table, or the cell emptied
    lines = text.splitlines(keepends=True)
    start = next(number for number, line in enumerate(lines)
                 if line.startswith(".. list-table:: Delay added by the wire at SS"))
    for number in range(start, len(lines) - 4):
        if lines[number].strip() == f"* - {row_case}" and lines[number + 1].strip() == f"- {length}":
            target = number + 2 + column
            lines[target] = "     -\n" if value is None else re.sub(r"\d+\.\d", value, lines[target])
            return "".join(lines)
    raise SystemExit(f"wire delay bad inputs: no row {row_case}, {length}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--log", required=True, help="the router's log of the passing run")
    parser.add_argument("--rc", required=True, help="the platform's layer settings")
    parser.add_argument("--router", required=True, help="router command, with {work} and {rc}")
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("wire delay bad inputs: no check command")

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    with open(arguments.spec) as handle:
        spec = handle.read()
    with open(arguments.log) as handle:
        log = handle.read()
    with open(arguments.rc) as handle:
        rc = handle.read()

    # name, specification, router log
    copies = []
    copies.append(("figure_off_by_0.6_ps",
                   table_cell(spec, "Out and back, to the spare and back", "25 each way", 1, "51.3"), None))
    copies.append(("figure_missing", table_cell(spec, "Spare driving a distant load", "30", 0, None), None))
    copies.append(("log_without_a_case",
                   None, re.sub(r"^wire_delay out_and_back M3 30 .*\n", "", log, flags=re.M)))

    # M2 with about 14% more capacitance, timed again by the router
    folder = os.path.join(arguments.work, "m2_capacitance")
    os.makedirs(folder)
    broken_rc = os.path.join(folder, "setRC.tcl")
    with open(broken_rc, "w") as handle:
        handle.write(replace_once(rc, "-layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01",
                                  "-layer M2 -resistance 4.62311E-02 -capacitance 2.1E-01", "M2 capacitance"))
    router = [part.replace("{work}", folder).replace("{rc}", broken_rc)
              for part in shlex.split(arguments.router)]
    result = subprocess.run(router, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("wire delay bad inputs: the router failed on the broken layer settings")
    copies.append(("m2_capacitance", None, result.stdout + result.stderr))

    misses = []
    for name, spec_text, log_text in copies:
        folder = os.path.join(arguments.work, name)
        os.makedirs(folder, exist_ok=True)
        spec_path = os.path.join(folder, "specification.rst")
        log_path = os.path.join(folder, "wire_delay.log")
        with open(spec_path, "w") as handle:
            handle.write(spec if spec_text is None else spec_text)
        with open(log_path, "w") as handle:
            handle.write(log if log_text is None else log_text)
        run = subprocess.run(check + ["--spec", spec_path, "--log", log_path], capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        findings = [line for line in run.stdout.splitlines()
                    if line.endswith(("ps", "table", "log")) and not line.endswith(" ok")
                    and "PASS" not in line and "FAIL" not in line]
        verdict = "fails as it must" if run.returncode == 1 else "MISSED"
        last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no output"
        print(f"  {name:22s} exit {run.returncode}, {last}: {verdict}")
        for line in findings:
            print(f"    {line}")
        if verdict == "MISSED":
            misses.append(name)

    if misses:
        print(f"wire delay bad inputs: FAIL, the check missed {', '.join(misses)}")
        return 1
    print(f"wire delay bad inputs: PASS, all {len(copies)} copies failed the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
