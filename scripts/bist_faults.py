#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

from xcheck import CannotRun, instantiated_cells, kit_library, read_text, write_cells

# BIST macro numbers, as in the specification's table of macro numbers; a
# part that fits no macro at a number gives "-" there (--wrappers)
MACROS = [
    "u_sram_lb0_even", "u_sram_lb0_odd", "u_sram_lb1_even", "u_sram_lb1_odd",
    "u_sram_rt0_even", "u_sram_rt0_odd", "u_sram_rt1_even", "u_sram_rt1_odd",
    "u_sram_rt2_even", "u_sram_rt2_odd",
]

PLANTED = re.compile(r"(fakeram\w+) (\S+): bit (\d+) of address (\d+) stuck at (\d+)")
STATUS = re.compile(r"bist monitor: status after start (\d+): fail (\S+) macro (\S+) address (\S+) element (\S+) count (\S+)")
SUMMARY = re.compile(r"bist monitor: (\d+) starts, (\d+) status reads after an end, finished at ([\d.]+) ns")


def parse_fault(text):
    fields = text.split(":")
    if len(fields) != 4 or fields[0] not in MACROS or fields[0] == "-":
        raise argparse.ArgumentTypeError(f"not a fault INSTANCE:ADDRESS:BIT:VALUE with a wrapper name: {text}")
    instance, address, bit, value = fields[0], *map(int, fields[1:])
    if not 0 <= address < 256 or value not in (0, 1) or bit < 0:
        raise argparse.ArgumentTypeError(f"fault out of range: {text}")
    return instance, address, bit, value


def parse_claim(text):
    fields = text.split(":")
    if len(fields) != 2 or fields[0] not in MACROS or fields[0] == "-":
        raise argparse.ArgumentTypeError(f"not a claim INSTANCE:ADDRESS: {text}")
    return fields[0], int(fields[1])


def write_files_list(arguments):
    work = os.path.dirname(os.path.abspath(arguments.files_list))
    os.makedirs(work, exist_ok=True)
    with open(arguments.design) as handle:
        description = json.load(handle)
    if arguments.netlist:
        design = [arguments.netlist]
    else:
        design = description["files"]
        if arguments.rtl_dir:
            design = [os.path.join(arguments.rtl_dir, os.path.basename(path)) for path in design]
    design = [os.path.abspath(path) for path in design]
    # the part's defines, which the bench reads as well as the RTL
    defines = dict(description.get("defines") or {}, **(description["bench"].get("defines") or {}))
    macros = [os.path.abspath(path) for pattern in arguments.macro_model for path in sorted(glob.glob(pattern))]
    if len(macros) != 2:
        raise CannotRun(f"expected the two macro models, found {len(macros)}")

    modules, primitives = kit_library(arguments.kit_models)
    cell_file = os.path.join(work, "cells.v")
    write_cells(cell_file, instantiated_cells(design), modules, primitives)

    with open(arguments.files_list, "w") as handle:
        for name, value in defines.items():
            handle.write(f"+define+{name}={value}\n")
        for path in [*design, *macros, os.path.abspath(arguments.bench), os.path.abspath(arguments.harness), cell_file]:
            read_text(path)
            handle.write(path + "\n")
    return work


def simulate(arguments, work, name, plusargs):
    log = os.path.join(work, name + ".log")
    command = shlex.split(arguments.command) + plusargs + arguments.plusarg
    started = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{name}: timed out after {arguments.timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"no such program: {command[0]}")
    wall = time.monotonic() - started
    lines = read_text(log).splitlines()[1:]
    summary = [SUMMARY.search(line) for line in lines]
    summary = [match for match in summary if match]
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if result.returncode not in (0, 1) or len(verdicts) != 1 or len(summary) != 1:
        raise CannotRun(f"{name}: exit {result.returncode}, {len(verdicts)} bench verdicts, "
                        f"{len(summary)} monitor summaries, see {log}")
    return {
        "log": log,
        "exit": result.returncode,
        "bench": verdicts[0],
        "errors": [line.strip() for line in lines if line.startswith("ERROR")],
        "planted": [match.groups() for match in map(PLANTED.search, lines) if match],
        "reads": [match.groups() for match in map(STATUS.search, lines) if match],
        "starts": int(summary[0].group(1)),
        "sim_ns": float(summary[0].group(3)),
        "wall_s": wall,
    }


def number(text):
    return int(text) if text.isdigit() else None


def judge_fault(run, fault, claim):
    instance, address, bit, value = fault
    problems = []
    if run["bench"] != "BENCH PASS" or run["exit"] != 0:
        problems.append(f"bench: {run['bench']}, exit {run['exit']}")
        problems += [f"bench: {error}" for error in run["errors"][:3]]

    # the model must plant exactly this fault, in this wrapper's macro alone
    wanted = [entry for entry in run["planted"]
              if f".{instance}.u_macro" in entry[1] and entry[2:] == (str(bit), str(address), str(value))]
    if len(run["planted"]) != 1 or len(wanted) != 1:
        problems.append(f"planted {len(run['planted'])} faults, {len(wanted)} of them the asked one")

    # every failing status read names the expected macro and address
    failing = [read for read in run["reads"] if read[1] != "0"]
    reported = sorted({(number(read[2]), number(read[3])) for read in failing})
    expected = (MACROS.index(claim[0]), claim[1])
    if not failing:
        problems.append("no failing status was read through the TAP")
    elif reported != [expected]:
        shown = ", ".join(f"macro {macro} address {where}" for macro, where in reported)
        problems.append(f"reported {shown}, expected macro {expected[0]} address {expected[1]}")
    last = failing[-1] if failing else None
    return problems, (f"{number(last[2])} / {number(last[3])}" if last else "none")


def judge_pass(run):
    problems = []
    if run["bench"] != "BENCH PASS" or run["exit"] != 0:
        problems.append(f"bench: {run['bench']}, exit {run['exit']}")
        problems += [f"bench: {error}" for error in run["errors"][:3]]
    if run["planted"]:
        problems.append(f"{len(run['planted'])} faults planted in a run without one")
    if not run["reads"]:
        problems.append("no status was read through the TAP after a run")
    bad = [read for read in run["reads"] if read[1] != "0" or read[5] != "0"]
    if bad:
        problems.append(f"{len(bad)} status reads show a failure, first: fail {bad[0][1]} macro {bad[0][2]} "
                        f"address {bad[0][3]} count {bad[0][5]}")
    return problems, f"{run['starts']} runs, {len(run['reads'])} reads, none failing" if not bad else "failing"


def check(arguments):
    work = write_files_list(arguments)
    source = f"netlist {arguments.netlist}" if arguments.netlist else "RTL"
    print(f"bist faults: {source}")
    rows = []
    failed = False

    if arguments.pass_run:
        run = simulate(arguments, work, "bist_pass", ["+test=bist_pass"])
        problems, reported = judge_pass(run)
        rows.append(("bist_pass", "none", reported, run, problems))

    for fault in arguments.fault:
        instance, address, bit, value = fault
        claim = arguments.expect or (instance, address)
        name = f"{instance}.{address}.{bit}.{value}"
        plusargs = ["+test=bist_fault", f"+sram_fault_inst={instance}", f"+sram_fault_addr={address}",
                    f"+sram_fault_bit={bit}", f"+sram_fault_value={value}"]
        run = simulate(arguments, work, name, plusargs)
        problems, reported = judge_fault(run, fault, claim)
        planted = f"{MACROS.index(instance)} {instance} / {address} (0x{address:02x}) / bit {bit} / {value}"
        rows.append((name, planted, reported, run, problems))

    with open(os.path.join(work, "results.txt"), "w") as table:
        for name, planted, reported, run, problems in rows:
            verdict = "FAIL" if problems else "PASS"
            failed |= bool(problems)
            line = (f"{name:32s} planted {planted:48s} reported {reported:30s} {verdict} "
                    f"sim {run['sim_ns']:.1f} ns wall {run['wall_s']:.1f} s")
            print("  " + line)
            table.write(line + "\n")
            for problem in problems:
                print(f"    {problem}")
                table.write(f"    {problem}\n")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True)
    parser.add_argument("--files-list", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir")
    parser.add_argument("--netlist")
    parser.add_argument("--bench", default="tb/dru_tb.sv")
    parser.add_argument("--harness", default="tests/bist_harness.sv")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run, such as the cases folder")
    parser.add_argument("--macro-model", nargs="+", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--pass-run", action="store_true")
    parser.add_argument("--wrappers", help="the wrapper of each macro number, with commas between them")
    parser.add_argument("--fault", nargs="*", default=[])
    parser.add_argument("--expect")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    if arguments.wrappers:
        MACROS[:] = arguments.wrappers.split(",")
        if len(MACROS) != 10:
            parser.error(f"--wrappers names {len(MACROS)} macro numbers, not 10")
    try:
        arguments.fault = [parse_fault(text) for text in arguments.fault]
        arguments.expect = parse_claim(arguments.expect) if arguments.expect else None
    except argparse.ArgumentTypeError as error:
        parser.error(str(error))

    # 1 when a report is wrong, 2 when the check could not run
    try:
        if not arguments.pass_run and not arguments.fault:
            raise CannotRun("no run asked for")
        passed = check(arguments)
    except (CannotRun, OSError) as error:
        print(f"bist faults: CANNOT RUN: {error}")
        return 2
    print("bist faults: PASS" if passed else "bist faults: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
