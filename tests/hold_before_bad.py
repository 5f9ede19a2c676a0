#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

STAGES = ("cts", "route", "eco")


class MutationError(Exception):
    pass


def first(lines, kind):
    for index, line in enumerate(lines):
        if line == kind or line.startswith(kind + "\t"):
            return index
    raise MutationError(f"no {kind} line")


def set_field(kind, position, value):
    def change(lines):
        index = first(lines, kind)
        fields = lines[index].split("\t")
        fields[position] = value
        lines[index] = "\t".join(fields)
        return lines
    return change


def drop(kind):
    def change(lines):
        del lines[first(lines, kind)]
        return lines
    return change


def unknown_line(lines):
    return lines[:1] + ["path\thold1\t0"] + lines[1:]


def after_end(lines):
    return lines + ["slack\tx\tfast\t1.0\ty"]


def slow_scenes_dropped(lines):
    def slow(line):
        fields = line.split("\t")
        return (fields[0] == "slack" and fields[2].endswith("slow")
                or fields[0] == "scene" and fields[1].endswith("slow"))
    return [line for line in lines if not slow(line)]


def stranger_end(lines):
    index = first(lines, "slack")
    fields = lines[index].split("\t")
    fields[1] = "u_nowhere.flop/D"
    lines[index] = "\t".join(fields)
    return lines


def ends_short(lines):
    index = first(lines, "ends")
    lines[index] = f"ends\t{int(lines[index].split(chr(9))[1]) - 1}"
    return lines


def untimed_buffer(lines):
    # every slack line of the first end is dropped, so its buffer has none
    pin = lines[first(lines, "slack")].split("\t")[1]
    kept = [line for line in lines if not (line.startswith("slack\t") and line.split("\t")[1] == pin)]
    counts = {}
    for line in lines:
        if line.startswith("slack\t") and line.split("\t")[1] == pin:
            scene = line.split("\t")[2]
            counts[scene] = counts.get(scene, 0) + 1
    result = []
    for line in kept:
        if line.startswith("scene\t"):
            _, scene, timed = line.split("\t")
            line = f"scene\t{scene}\t{int(timed) - counts.get(scene, 0)}"
        result.append(line)
    return result


# name, file, change, words that the failure must hold
MUTANTS = (
    ("cts_missing", "cts.tsv", None, "is missing"),
    ("eco_missing", "eco.tsv", None, "is missing"),
    ("unknown_line", "eco.tsv", unknown_line, "unparsed line"),
    ("after_end", "route.tsv", after_end, "after the end"),
    ("no_end", "eco.tsv", drop("end"), "before its end line"),
    ("no_layout", "cts.tsv", drop("layout"), "no layout or ends line"),
    ("slack_garbled", "eco.tsv", set_field("slack", 3, "x1.0"), "not a number"),
    ("slack_blank", "eco.tsv", set_field("slack", 4, ""), "unparsed line"),
    ("stranger_end", "route.tsv", stranger_end, "not asked for"),
    ("ends_short", "eco.tsv", ends_short, "ends timed against"),
    ("scene_count", "cts.tsv", set_field("scene", 2, "0"), "counts 0 paths"),
    ("corner_dropped", "eco.tsv", slow_scenes_dropped, "lack a fast or slow corner"),
    ("untimed_buffer", "cts.tsv", untimed_buffer, "no timed end"),
    ("setup_missing", "setup.tsv", None, "is missing"),
    ("setup_garbled", "setup.tsv", set_field("setup", 2, "fast"), "not a number"),
    ("setup_count", "setup.tsv", set_field("holds", 1, "1"), "against a count"),
    ("setup_no_end", "setup.tsv", drop("end"), "before its count and end lines"),
    ("setup_buffer", "setup.tsv", set_field("setup", 1, "hold0"), "name different buffers"),
)


def make_case(folder, work, name, target=None, change=None):
    case = os.path.join(work, name)
    shutil.rmtree(case, ignore_errors=True)
    os.makedirs(case)
    for stage in STAGES:
        for suffix in (".tsv", ".ends"):
            shutil.copyfile(os.path.join(folder, stage + suffix), os.path.join(case, stage + suffix))
    shutil.copyfile(os.path.join(folder, "setup.tsv"), os.path.join(case, "setup.tsv"))
    if target:
        path = os.path.join(case, target)
        if change is None:
            os.remove(path)
        else:
            with open(path) as handle:
                lines = handle.read().splitlines()
            changed = change(list(lines))
            if changed == lines:
                raise MutationError(f"{name} changed nothing")
            with open(path, "w") as handle:
                handle.write("\n".join(changed) + "\n")
    return case


def run_check(check, listings, case, step):
    out = os.path.join(case, f"{step}.txt")
    result = subprocess.run(check + [step] + listings + ["--folder", case, "--out", out],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip(), os.path.exists(out)


def main():
    parser = argparse.ArgumentParser()
    for stage in STAGES:
        parser.add_argument(f"--{stage}", required=True)
    parser.add_argument("--folder", required=True, help="a hold-before output folder with its timing files")
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("hold before bad inputs: no report command")
    listings = [argument for stage in STAGES for argument in (f"--{stage}", getattr(arguments, stage))]
    for stage in STAGES:
        for path in (getattr(arguments, stage), os.path.join(arguments.folder, stage + ".tsv")):
            if not os.path.isfile(path):
                sys.exit(f"hold before bad inputs: {path} is missing")
    if not os.path.isfile(os.path.join(arguments.folder, "setup.tsv")):
        sys.exit(f"hold before bad inputs: {arguments.folder}/setup.tsv is missing")

    # the unbroken copy must pass both steps, or a failure below proves nothing
    case = make_case(arguments.folder, arguments.work, "unbroken")
    for step in ("report", "setup"):
        code, message, written = run_check(check, listings, case, step)
        if code != 0 or not written:
            print(f"unbroken: the {step} step failed (exit {code}): {message.splitlines()[-1] if message else ''}")
            return 1
    print("unbroken: passed")

    missed = []
    for name, target, change, expected in MUTANTS:
        try:
            case = make_case(arguments.folder, arguments.work, name, target, change)
        except (MutationError, OSError, ValueError) as error:
            print(f"{name}: could not be made: {error}")
            missed.append(name)
            continue
        step = "setup" if target == "setup.tsv" else "report"
        code, message, written = run_check(check, listings, case, step)
        caught = code != 0 and expected in message and not written
        print(f"{name}: {'caught' if caught else 'not caught'} (exit {code}): {message.splitlines()[-1] if message else ''}")
        if not caught:
            missed.append(name)
    if missed:
        print(f"hold before bad inputs not caught: {', '.join(missed)}")
        return 1
    print("every broken copy was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
