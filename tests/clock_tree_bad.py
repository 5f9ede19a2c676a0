#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


class MutationError(Exception):
    pass


def first_register(lines):
    for index, line in enumerate(lines):
        if line.startswith("sink\tregister\t"):
            return index
    raise MutationError("no register sink")


def level_blanked(lines):
    index = first_register(lines)
    fields = lines[index].split("\t")
    fields[3] = ""
    lines[index] = "\t".join(fields)
    return lines


def arrival_garbled(lines):
    index = first_register(lines)
    lines[index] = re.sub(r"\t(\d+)\.(\d+)$", r"\t\1.x\2", lines[index])
    return lines


def field_dropped(lines):
    index = next(index for index, line in enumerate(lines) if line.startswith("buffer\t"))
    lines[index] = "\t".join(lines[index].split("\t")[:-1])
    return lines


def unknown_line(lines):
    return lines[:3] + ["net\tclk\t0"] + lines[3:]


def truncated(lines):
    return lines[:len(lines) // 2]


def empty_tree(lines):
    return [line for line in lines if line.split("\t")[0] in ("corner", "port", "parasitics")] + ["buffers\t0", "end"]


def registers_dropped(lines):
    return [line for line in lines if not line.startswith("sink\tregister\t")]


def count_changed(lines):
    return [f"buffers\t{int(line.split(chr(9))[1]) + 1}" if line.startswith("buffers\t") else line for line in lines]


def sink_repeated(lines):
    index = first_register(lines)
    return lines[:index + 1] + [lines[index]] + lines[index + 1:]


def corner_dropped(lines):
    return [line for line in lines if not line.startswith("corner\t")]


def tail_added(lines):
    return lines + ["sink\tregister\textra/CLK\t8\t0\tclkbuf_0_clk\t280.0"]


def driver_unknown(lines):
    index = first_register(lines)
    fields = lines[index].split("\t")
    fields[5] = "clkbuf_missing"
    lines[index] = "\t".join(fields)
    return lines


def buffer_repeated(lines):
    index = next(index for index, line in enumerate(lines) if line.startswith("buffer\t"))
    return lines[:index + 1] + [lines[index]] + lines[index + 1:]


def driver_loop(lines):
    # the root buffer driven by a buffer below it
    buffers = [index for index, line in enumerate(lines) if line.startswith("buffer\t")]
    root = buffers[0]
    root_name = lines[root].split("\t")[1]
    child = next(lines[index].split("\t")[1] for index in buffers if lines[index].split("\t")[4] == root_name)
    fields = lines[root].split("\t")
    fields[4] = child
    lines[root] = "\t".join(fields)
    return lines


def branch_moved(lines):
    # an ungated leaf buffer hung below a gate in this corner's file alone
    gate = next(line.split("\t")[1] for line in lines if line.startswith("gate\t"))
    gates = {line.split("\t")[1] for line in lines if line.startswith("gate\t")}
    drivers = {line.split("\t")[1]: line.split("\t")[4] for line in lines if line.split("\t")[0] in ("buffer", "gate")}

    def ungated(name):
        while name in drivers:
            name = drivers[name]
            if name in gates:
                return False
        return True

    index = next(index for index, line in enumerate(lines)
                 if line.startswith("buffer\t") and ungated(line.split("\t")[1])
                 and line.split("\t")[1] not in drivers.values())
    fields = lines[index].split("\t")
    fields[4] = gate
    lines[index] = "\t".join(fields)
    return lines


# name, change of the first file (None removes it), message expected from the report
MUTANTS = [
    ("missing_file", None, "is missing"),
    ("level_blanked", level_blanked, "no level"),
    ("arrival_garbled", arrival_garbled, "arrival is not a number"),
    ("field_dropped", field_dropped, "unparsed line"),
    ("unknown_line", unknown_line, "unparsed line"),
    ("truncated", truncated, "ends before its end line"),
    ("empty_tree", empty_tree, "the tree has no buffers"),
    ("registers_dropped", registers_dropped, "reaches no register"),
    ("count_changed", count_changed, "buffer lines against a count"),
    ("sink_repeated", sink_repeated, "listed twice"),
    ("corner_dropped", corner_dropped, "no corner line"),
    ("tail_added", tail_added, "a line after the end"),
    ("driver_unknown", driver_unknown, "unknown driver"),
    ("buffer_repeated", buffer_repeated, "listed twice"),
    ("driver_loop", driver_loop, "form a loop"),
    ("branch_moved", branch_moved, "different branches"),
]


def make_copy(trees, work, name, mutate):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = []
    for index, tree in enumerate(trees):
        copy = os.path.join(folder, os.path.basename(tree))
        copies.append(copy)
        if index == 0 and name != "unbroken":
            if mutate is None:
                continue
            with open(tree) as handle:
                lines = handle.read().split("\n")
            if lines and lines[-1] == "":
                lines.pop()
            changed = mutate(list(lines))
            if changed == lines:
                raise MutationError(f"{name} changed nothing")
            with open(copy, "w") as handle:
                handle.write("\n".join(changed) + "\n")
        else:
            shutil.copyfile(tree, copy)
    return folder, copies


def run_check(check, folder, copies):
    out = os.path.join(folder, "report.txt")
    gates = os.path.join(folder, "gates.tsv")
    result = subprocess.run(check + copies + ["--out", out, "--gates", gates], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip(), os.path.exists(out) or os.path.exists(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("clock tree bad inputs: no report command")
    for tree in arguments.tree:
        if not os.path.isfile(tree):
            sys.exit(f"clock tree bad inputs: {tree} is missing")

    # the unbroken copy must pass, or a failure below would prove nothing
    folder, copies = make_copy(arguments.tree, arguments.work, "unbroken", None)
    code, message, written = run_check(check, folder, copies)
    if code != 0 or not written:
        print(f"unbroken: the report failed on the unbroken copy (exit {code}): {message}")
        return 1
    print("unbroken: passed")

    missed = []
    for name, mutate, expected in MUTANTS:
        try:
            folder, copies = make_copy(arguments.tree, arguments.work, name, mutate)
        except (MutationError, OSError, ValueError, StopIteration) as error:
            print(f"{name}: could not be made: {error}")
            missed.append(name)
            continue
        code, message, written = run_check(check, folder, copies)
        caught = code != 0 and expected in message and not written
        print(f"{name}: {'caught' if caught else 'not caught'} (exit {code}): {message.splitlines()[-1] if message else ''}")
        if not caught:
            missed.append(name)
    if missed:
        print(f"clock tree bad inputs not caught: {', '.join(missed)}")
        return 1
    print("every broken copy of the tree files was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
