#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

MODES = ["func", "bist", "tap", "shift", "capture"]
CORNERS = ["SS", "FF"]
REPORTS = ["setup.rpt", "hold.rpt"]


class MutationError(Exception):
    pass


def truncated(text):
    ends = [match.end() for match in re.finditer(r"data arrival time\n", text)]
    if len(ends) < 3:
        raise MutationError("fewer than three paths")
    return text[:ends[2]]


def garbled_point(text):
    return re.sub(r"^(\s+\d+\s+\d+\.\d+\s+\d+\.\d+\s+)(\d)\.(\d+)", r"\g<1>\2.x\3", text, count=1, flags=re.M)


def worst_group_dropped(text):
    paths = re.split(r"\n(?=Startpoint:)", text)
    slacks = [re.search(r"(-?\d+\.\d+)\s+slack \(", path) for path in paths]
    groups = [re.search(r"^Path Group: (.*)$", path, re.M) for path in paths]
    ranked = [(float(slack.group(1)), group.group(1)) for slack, group in zip(slacks, groups) if slack and group]
    if not ranked:
        raise MutationError("no path")
    worst_group = min(ranked)[1]
    return "\n".join(path for path, group in zip(paths, groups) if not group or group.group(1) != worst_group)


def figure_dropped(text):
    report = json.loads(text)
    del report["figures"]["setup_slack_capture_FF_ns"]
    return json.dumps(report)


# name, file in the run, change (None removes it), message expected from the generator
MUTANTS = [
    ("truncated_report", "timing/func/SS/setup.rpt", truncated, "ends inside a path"),
    ("missing_corner", "timing/shift/FF", None, "shift/FF/setup.rpt is missing"),
    ("missing_report", "timing/capture/SS/hold.rpt", None, "capture/SS/hold.rpt is missing"),
    ("garbled_point", "timing/tap/FF/hold.rpt", garbled_point, "is not a number"),
    ("empty_report", "timing/func/FF/hold.rpt", lambda text: "", "holds no path"),
    ("worst_group_dropped", "timing/bist/SS/setup.rpt", worst_group_dropped, "against the run's"),
    ("figure_dropped", "report.json", figure_dropped, "records no setup slack for capture at FF"),
]


def make_copy(run, work, name, target, mutate):
    folder = os.path.join(work, name, "run")
    shutil.rmtree(os.path.join(work, name), ignore_errors=True)
    os.makedirs(folder)
    os.symlink(os.path.abspath(os.path.join(run, "report.json")), os.path.join(folder, "report.json"))
    for mode in MODES:
        for corner in CORNERS:
            os.makedirs(os.path.join(folder, "timing", mode, corner))
            for report in REPORTS:
                source = os.path.abspath(os.path.join(run, "timing", mode, corner, report))
                os.symlink(source, os.path.join(folder, "timing", mode, corner, report))
    if target is None:
        return folder
    path = os.path.join(folder, target)
    if mutate is None:
        if os.path.isdir(path):
            shutil.rmtree(path)
        else:
            os.remove(path)
        return folder
    with open(os.path.join(run, target)) as handle:
        text = handle.read()
    changed = mutate(text)
    if changed == text:
        raise MutationError(f"{name} changed nothing in {target}")
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(changed)
    return folder


def run_check(check, folder, name):
    out = os.path.join(os.path.dirname(folder), "worst_paths.txt")
    result = subprocess.run(check + ["--run", folder, "--label", name, "--out", out], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip(), os.path.exists(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("worst paths bad inputs: no check command")

    # the unbroken copy must pass, or a failure below would prove nothing
    folder = make_copy(arguments.run, arguments.work, "unbroken", None, None)
    code, message, written = run_check(check, folder, "unbroken")
    if code != 0 or not written:
        print(f"unbroken: the generator failed on the unbroken copy (exit {code}): {message}")
        return 1
    print("unbroken: passed")

    missed = []
    for name, target, mutate, expected in MUTANTS:
        try:
            folder = make_copy(arguments.run, arguments.work, name, target, mutate)
        except (MutationError, KeyError, OSError) as error:
            print(f"{name}: could not be made: {error}")
            missed.append(name)
            continue
        code, message, written = run_check(check, folder, name)
        caught = code != 0 and expected in message and not written
        print(f"{name}: {'caught' if caught else 'not caught'} (exit {code}): {message.splitlines()[-1] if message else ''}")
        if not caught:
            missed.append(name)
    if missed:
        print(f"worst paths bad inputs not caught: {', '.join(missed)}")
        return 1
    print("every broken copy of the run was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
