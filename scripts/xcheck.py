#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

CELL = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")


class CannotRun(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def kit_library(folder):
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        raise CannotRun(f"no cell models in {folder}")
    modules = {}
    primitives = {}
    for path in files:
        text = read_text(path)
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def instantiated_cells(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", read_text(path))
        for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\(([^;]*)\)\s*;", text, re.M):
            cells.setdefault(match.group(1), False)
            if re.search(r"\.\w+\s*\(", match.group(3)):
                cells[match.group(1)] = True
    return cells


def write_cells(path, cells, modules, primitives):
    with open(path, "w") as handle:
        handle.write("// kit cell models used by the design, with the other threshold flavours renamed\n")
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n")
        for name, has_pins in sorted(cells.items()):
            base, flavour = CELL.match(name).groups()
            model = modules.get(f"{base}_ASAP7_75t_R")
            if model is None:
                if has_pins:
                    raise CannotRun(f"no model for cell {name}")
                handle.write(f"module {name};\nendmodule\n")
                continue
            handle.write(re.sub(r"(module\s+)\w+", r"\g<1>" + name, model, count=1) + "\n")


def check(arguments):
    work = os.path.dirname(os.path.abspath(arguments.files_list))
    os.makedirs(work, exist_ok=True)

    if arguments.netlist:
        design = [arguments.netlist]
    else:
        with open(arguments.design) as handle:
            design = json.load(handle)["files"]
        if arguments.rtl_dir:
            design = [os.path.join(arguments.rtl_dir, os.path.basename(path)) for path in design]
    design = [os.path.abspath(path) for path in design]
    macros = [os.path.abspath(path) for pattern in arguments.macro_model for path in sorted(glob.glob(pattern))]
    if not macros:
        raise CannotRun("no macro models")
    harness = os.path.abspath(arguments.harness)

    modules, primitives = kit_library(arguments.kit_models)
    cells = instantiated_cells(design)
    cell_file = os.path.join(work, "cells.v")
    write_cells(cell_file, cells, modules, primitives)

    with open(arguments.files_list, "w") as handle:
        if not arguments.netlist:
            for define in arguments.define:
                handle.write(f"+define+{define}\n")
        for path in [harness, *design, *macros, cell_file]:
            read_text(path)
            handle.write(path + "\n")
    source = "netlist " + arguments.netlist if arguments.netlist else f"RTL ({len(design)} files)"
    print(f"xcheck: {source}, {len(cells)} kit cell types")

    log = os.path.join(work, "sim.log")
    command = shlex.split(arguments.command)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"timed out after {arguments.timeout} s: see {log}")
        except FileNotFoundError:
            raise CannotRun(f"no such program: {command[0]}")
    lines = read_text(log).splitlines()
    for line in lines:
        if "xcheck:" in line or "error" in line.lower():
            print("  " + line.strip())
    if any("xcheck: unknown" in line or "xcheck: FAIL" in line for line in lines):
        return False
    if result.returncode == 0 and any(line.startswith("xcheck: PASS") for line in lines):
        return True
    raise CannotRun(f"exit status {result.returncode} without a verdict: see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True)
    parser.add_argument("--files-list", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL")
    parser.add_argument("--rtl-dir")
    parser.add_argument("--netlist")
    parser.add_argument("--harness", default="tests/xcheck_tb.sv")
    parser.add_argument("--macro-model", nargs="+", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # 1 when an output is unknown, 2 when the check could not run
    try:
        passed = check(arguments)
    except (CannotRun, OSError) as error:
        print(f"xcheck: CANNOT RUN: {error}")
        return 2
    print("xcheck: PASS" if passed else "xcheck: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
