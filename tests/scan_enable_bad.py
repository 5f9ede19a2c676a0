#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ["SS", "FF"]
HEAVY_LOAD_PF = 1.0


class MutationError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# a copy of the run that links to its report and parasitics
def run_copy(run, folder):
    os.makedirs(os.path.join(folder, "parasitics"))
    os.symlink(os.path.abspath(os.path.join(run, "report.json")), os.path.join(folder, "report.json"))
    for corner in CORNERS:
        os.symlink(os.path.abspath(os.path.join(run, "parasitics", f"{corner}.spef")),
                   os.path.join(folder, "parasitics", f"{corner}.spef"))
    return folder


def constraints_copy(sdc, folder, extra):
    shutil.copytree(os.path.dirname(os.path.abspath(sdc)), folder)
    copy = os.path.join(folder, os.path.basename(sdc))
    if extra:
        with open(copy, "a") as handle:
            handle.write("\n" + extra + "\n")
    return copy


# 1 pF more on the first net that drives a scan enable
def heavy_spef(source, target):
    names = {}
    state = None
    loaded = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("*NAME_MAP"):
                state = "map"
            elif state == "map" and line.startswith("*") and not re.match(r"\*\d+ ", line):
                state = None
            if state == "map":
                match = re.match(r"\*(\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
            if loaded is None and line.startswith("*D_NET"):
                held = [line]
                for inner in reading:
                    held.append(inner)
                    if inner.startswith("*END"):
                        break
                body = "".join(held)
                if re.search(r"^\*I \*\d+:SE I \*D (SDFH|ICG)", body, re.M):
                    net = held[0].split()[1]
                    loaded = names.get(net.lstrip("*"), net)
                    total = float(held[0].split()[2]) + HEAVY_LOAD_PF
                    held[0] = f"*D_NET {net} {total:g}\n"
                    at = held.index("*CAP\n") + 1
                    index, node, value = held[at].split()
                    held[at] = f"{index} {node} {float(value) + HEAVY_LOAD_PF:g}\n"
                writing.write("".join(held))
                continue
            writing.write(line)
    if loaded is None:
        raise MutationError(f"{source}: no net drives a scan enable")
    return loaded


# the port's net keeps the port and loses every load
def cut_def(source, target, port):
    with open(source) as handle:
        text = handle.read()
    match = re.search(rf"\n\s*- {re.escape(port)} \(\s*PIN\s+{re.escape(port)}\s*\)([^;+]*)", text)
    if not match or not re.search(r"\(\s*\S+\s+\S+\s*\)", match.group(1)):
        raise MutationError(f"{source}: no loads on the net of port {port}")
    changed = text[:match.start(1)] + " " + text[match.end(1):]
    with open(target, "w") as handle:
        handle.write(changed)


def vouched_run(run, folder, layout):
    run_copy(run, folder)
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    digest = sha256(layout)
    report["inputs"] = {name: (digest if name.endswith(".def") else value) for name, value in report["inputs"].items()}
    os.remove(os.path.join(folder, "report.json"))
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)


def make_mutant(name, arguments, work):
    run, layout, sdc = arguments.run, arguments.layout, arguments.sdc
    if name == "unbroken":
        return run_copy(run, os.path.join(work, "run")), layout, sdc
    if name == "zero_budget":
        extra = "# mutant: the scan port budget is the whole period\n" \
                "set_input_delay {*}$core -max $clk_period [get_ports scan_en]"
        return run_copy(run, os.path.join(work, "run")), layout, constraints_copy(sdc, os.path.join(work, "constraints"), extra)
    if name == "case_analysis":
        extra = "# mutant: scan_en held again\nset_case_analysis 0 [get_ports scan_en]"
        return run_copy(run, os.path.join(work, "run")), layout, constraints_copy(sdc, os.path.join(work, "constraints"), extra)
    if name == "early_budget":
        extra = "# mutant: scan_en may change a nanosecond before the clock's mean arrival\n" \
                "set_input_delay {*}$core -min -1000 [get_ports scan_en]"
        return run_copy(run, os.path.join(work, "run")), layout, constraints_copy(sdc, os.path.join(work, "constraints"), extra)
    if name == "sdc_error":
        extra = "# mutant: a command that the timer does not know\nset_scan_budget 5 [get_ports scan_en]"
        return run_copy(run, os.path.join(work, "run")), layout, constraints_copy(sdc, os.path.join(work, "constraints"), extra)
    if name == "heavy_load":
        folder = run_copy(run, os.path.join(work, "run"))
        for corner in CORNERS:
            spef = os.path.join(folder, "parasitics", f"{corner}.spef")
            os.remove(spef)
            heavy_spef(os.path.join(run, "parasitics", f"{corner}.spef"), spef)
        return folder, layout, sdc
    if name == "missing_spef":
        folder = run_copy(run, os.path.join(work, "run"))
        os.remove(os.path.join(folder, "parasitics", "FF.spef"))
        return folder, layout, sdc
    if name == "other_layout":
        copy = os.path.join(work, "dru.def")
        cut_def(layout, copy, "scan_en")
        return run_copy(run, os.path.join(work, "run")), copy, sdc
    if name == "cut_net":
        copy = os.path.join(work, "dru.def")
        cut_def(layout, copy, "scan_en")
        folder = os.path.join(work, "run")
        vouched_run(run, folder, copy)
        return folder, copy, sdc
    raise MutationError(f"no mutant {name}")


# name, message expected from the check
MUTANTS = [
    ("zero_budget", "negative setup slack"),
    ("early_budget", "negative hold slack"),
    ("case_analysis", "reaches no scan enable"),
    ("sdc_error", "timer session exited"),
    ("heavy_load", "over max_transition"),
    ("missing_spef", "no parasitics at"),
    ("other_layout", "did not read this layout"),
    ("cut_net", "reaches no scan enable"),
]


def run_check(check, name, arguments):
    work = os.path.join(arguments.work, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    run, layout, sdc = make_mutant(name, arguments, work)
    out = os.path.join(work, "report.txt")
    result = subprocess.run(check + ["--run", run, "--label", name, "--def", layout, "--sdc", sdc,
                                     "--work", os.path.join(work, "timer"), "--out", out],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="*", help="mutants to run (default all)")
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("scan enable bad inputs: no check command")

    # Each broken copy must fail with a finding that the unbroken one does
    # not have, so that the unbroken layout may fail on its own.
    code, unbroken = run_check(check, "unbroken", arguments)
    print(f"unbroken: exit {code}: {unbroken.splitlines()[-1] if unbroken else ''}")
    missed = []
    for name, expected in MUTANTS:
        if arguments.only and name not in arguments.only:
            continue
        try:
            code, message = run_check(check, name, arguments)
        except (MutationError, OSError, KeyError, ValueError) as error:
            print(f"{name}: could not be made: {error}")
            missed.append(name)
            continue
        findings = [line for line in message.splitlines() if expected in line]
        caught = code != 0 and findings and expected not in unbroken
        print(f"{name}: {'caught' if caught else 'not caught'} (exit {code}): {findings[0] if findings else message.splitlines()[-1:]}")
        if not caught:
            missed.append(name)
    if missed:
        print(f"scan enable bad inputs not caught: {', '.join(missed)}")
        return 1
    print("every bad input was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
