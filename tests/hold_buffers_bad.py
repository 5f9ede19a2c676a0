#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys


class MutationError(Exception):
    pass


def first(lines, kind):
    for index, line in enumerate(lines):
        if line.startswith(kind + "\t"):
            return index
    raise MutationError(f"no {kind} line")


def replace_field(lines, kind, position, value):
    index = first(lines, kind)
    fields = lines[index].split("\t")
    fields[position] = value
    lines[index] = "\t".join(fields)
    return lines


def unknown_line(lines):
    return lines[:1] + ["net\thold1\t0"] + lines[1:]


def field_dropped(lines):
    index = first(lines, "hold")
    lines[index] = "\t".join(lines[index].split("\t")[:-1])
    return lines


def field_blanked(lines):
    return replace_field(lines, "endpoint", 3, "")


def name_changed(lines):
    name = lines[first(lines, "hold")].split("\t")[1]
    return [line.replace(f"\t{name}\t", f"\tbuffer_{name}\t") for line in lines]


def hold_repeated(lines):
    index = first(lines, "hold")
    return lines[:index + 1] + [lines[index]] + lines[index + 1:]


def endpoint_orphaned(lines):
    return replace_field(lines, "endpoint", 1, "hold0")


def endpoint_kind(lines):
    return replace_field(lines, "endpoint", 2, "latch")


def launch_kind(lines):
    return replace_field(lines, "hold", 3, "clock")


def count_changed(lines):
    return [f"holds\t{int(line.split(chr(9))[1]) + 1}" if line.startswith("holds\t") else line for line in lines]


def truncated(lines):
    return lines[:len(lines) // 2]


def tail_added(lines):
    return lines + ["hold\thold0\tHB1xp67_ASAP7_75t_R\tport\tin_eof"]


def hops_dropped(lines):
    return [line for line in lines if not line.startswith("hop\t")]


def hop_orphaned(lines):
    index = next(index for index, line in enumerate(lines) if line.startswith("hop\t") and not line.endswith("\t-"))
    fields = lines[index].split("\t")
    fields[-1] = "hold0"
    lines[index] = "\t".join(fields)
    return lines


def emptied(lines):
    hops = [line for line in lines if line.startswith("hop\t") and line.endswith("\t-")]
    return lines[:first(lines, "layout") + 1] + hops + ["holds\t0", "end"]


def layout_dropped(lines):
    return [line for line in lines if not line.startswith("layout\t")]


# name, listing changed (or the stage counts), change (None removes the file,
# a listing's key puts that listing in its place, and for the counts a number
# is added to the last count, 2 keeps two counts and "x" garbles the first),
# message expected from the report
MUTANTS = [
    ("missing_eco", "eco", None, "is missing"),
    ("missing_cts", "cts", None, "is missing"),
    ("unknown_line", "eco", unknown_line, "unparsed line"),
    ("field_dropped", "eco", field_dropped, "unparsed line"),
    ("field_blanked", "eco", field_blanked, "unparsed line"),
    ("name_changed", "eco", name_changed, "not a hold buffer's name"),
    ("hold_repeated", "eco", hold_repeated, "listed twice"),
    ("endpoint_orphaned", "eco", endpoint_orphaned, "endpoint of an unlisted buffer"),
    ("endpoint_kind", "eco", endpoint_kind, "unknown endpoint kind"),
    ("launch_kind", "eco", launch_kind, "unknown launch kind"),
    ("count_changed", "eco", count_changed, "buffer lines against a count"),
    ("truncated", "eco", truncated, "ends before its end line"),
    ("tail_added", "eco", tail_added, "a line after the end"),
    ("hops_dropped", "eco", hops_dropped, "no register to register hop"),
    ("hop_orphaned", "eco", hop_orphaned, "a hop through an unlisted buffer"),
    ("emptied", "eco", emptied, "no hold buffer"),
    ("layout_dropped", "route", layout_dropped, "no layout line"),
    ("same_layout", "cts", "route", "do not come from three layouts"),
    ("tree_missing", "tree", None, "is missing"),
    ("counts_short", "counts", -1, "add up to"),
    ("counts_garbled", "counts", "x", "not numbers"),
    ("counts_two", "counts", 2, "three numbers"),
]


def read_lines(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    return lines


def count_holds(path):
    return sum(1 for line in read_lines(path) if line.startswith("hold\t"))


def stage_counts(files):
    cts, route, eco = (count_holds(files[key]) for key in ("cts", "route", "eco"))
    return [cts, route - cts, eco - route]


def make_case(files, work, name, target=None, change=None):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = {}
    for key, path in files.items():
        copy = os.path.join(folder, f"{key}_{os.path.basename(path)}")
        copies[key] = copy
        if key != target:
            shutil.copyfile(path, copy)
        elif change is None:
            continue
        elif isinstance(change, str):
            shutil.copyfile(files[change], copy)
        else:
            lines = read_lines(path)
            changed = change(list(lines))
            if changed == lines:
                raise MutationError(f"{name} changed nothing")
            with open(copy, "w") as handle:
                handle.write("\n".join(changed) + "\n")
    return folder, copies


def run_check(check, folder, arguments):
    out = os.path.join(folder, "report.txt")
    table = os.path.join(folder, "buffers.tsv")
    result = subprocess.run(check + arguments + ["--table", table, "--out", out], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip(), os.path.exists(out) or os.path.exists(table)


def listing_arguments(copies):
    return [argument for key in ("cts", "route", "eco", "tree") for argument in (f"--{key}", copies[key])]


def counts_arguments(copies, counts):
    return ["--eco", copies["eco"], "--tree", copies["tree"], "--stage-counts", counts]


def main():
    parser = argparse.ArgumentParser()
    for key in ("cts", "route", "eco", "tree"):
        parser.add_argument(f"--{key}", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("hold buffers bad inputs: no report command")
    files = {key: getattr(arguments, key) for key in ("cts", "route", "eco", "tree")}
    for path in files.values():
        if not os.path.isfile(path):
            sys.exit(f"hold buffers bad inputs: {path} is missing")
    counts = stage_counts(files)

    # Both unbroken forms must pass and give the same stages, or a failure
    # below would prove nothing and the stage counts could not stand in for
    # the earlier layouts.
    tables = []
    for name, form in (("unbroken", listing_arguments), ("unbroken_counts", None)):
        folder, copies = make_case(files, arguments.work, name)
        given = form(copies) if form else counts_arguments(copies, ",".join(map(str, counts)))
        code, message, written = run_check(check, folder, given)
        if code != 0 or not written:
            print(f"{name}: the report failed on the unbroken copy (exit {code}): {message}")
            return 1
        with open(os.path.join(folder, "buffers.tsv")) as handle:
            tables.append(handle.read())
        print(f"{name}: passed")
    if tables[0] != tables[1]:
        print("unbroken_counts: the stage counts give other stages than the earlier layouts")
        return 1
    print(f"unbroken_counts: the counts {','.join(map(str, counts))} give the same stages as the layouts")

    missed = []
    for name, target, change, expected in MUTANTS:
        try:
            if target == "counts":
                folder, copies = make_case(files, arguments.work, name)
                if change == "x":
                    text = "x," + ",".join(map(str, counts[1:]))
                elif change == 2:
                    text = ",".join(map(str, counts[:2]))
                else:
                    text = ",".join(map(str, counts[:2] + [counts[2] + change]))
                given = counts_arguments(copies, text)
            else:
                folder, copies = make_case(files, arguments.work, name, target, change)
                given = listing_arguments(copies)
        except (MutationError, OSError, ValueError, StopIteration) as error:
            print(f"{name}: could not be made: {error}")
            missed.append(name)
            continue
        code, message, written = run_check(check, folder, given)
        caught = code != 0 and expected in message and not written
        print(f"{name}: {'caught' if caught else 'not caught'} (exit {code}): {message.splitlines()[-1] if message else ''}")
        if not caught:
            missed.append(name)
    if missed:
        print(f"hold buffers bad inputs not caught: {', '.join(missed)}")
        return 1
    print("every broken copy of the listings was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
