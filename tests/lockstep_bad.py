#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

# name, source, text, replacement, top: each copy breaks one change of the
# grade where only the side-by-side comparison can see it, since the copies
# run without the RTL's own assertions
MUTANTS = [
    ("head_refill_one_left", "rtl/dru_output.sv",
     "head_refill[bank] = (bank_count[bank] == '0) | ((bank_count[bank] == (POINTER_BITS+1)'(1)) & bank_pop[bank]);",
     "head_refill[bank] = (bank_count[bank] == '0);",
     "lockstep_output_tb"),
    ("out_valid_next_bist", "rtl/dru_output.sv",
     "out_valid <= stage_valid[DELAY-1] & ~bist_active & ~next_bist_active;",
     "out_valid <= stage_valid[DELAY-1] & ~bist_active;",
     "lockstep_output_tb"),
    ("ring_tail_at_head", "rtl/dru_run_tables.sv",
     "queue_tail[parity] = queue_head[parity] + POINTER_BITS'(count);",
     "queue_tail[parity] = queue_head[parity];",
     "lockstep_tables_tb"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--list", action="append", required=True, metavar="TOP=FILE",
                        help="the passing run's file list of each harness")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("lockstep bad copies: no command")
    lists = dict(item.split("=", 1) for item in arguments.list)

    misses = []
    for name, source, text, replacement, top in MUTANTS:
        folder = os.path.join(arguments.work, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        with open(source) as handle:
            original = handle.read()
        if original.count(text) != 1:
            print(f"  {name:22s} the text to change is not found once in {source}: MISSED")
            misses.append(name)
            continue
        copy = os.path.join(folder, os.path.basename(source))
        with open(copy, "w") as handle:
            handle.write(original.replace(text, replacement))

        with open(lists[top]) as handle:
            entries = handle.read().split("\n")
        if entries.count(source) != 1:
            print(f"  {name:22s} {source} is not in the list of {top}: MISSED")
            misses.append(name)
            continue
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(copy if entry == source else entry for entry in entries))

        run = [part.replace("{list}", file_list).replace("{top}", top) for part in command]
        result = subprocess.run(run, capture_output=True, text=True)
        log = result.stdout + result.stderr
        with open(os.path.join(folder, "sim.log"), "w") as handle:
            handle.write(log)
        reports = [line for line in log.splitlines() if line.startswith("LOCKSTEP MISMATCH")]
        caught = result.returncode != 0 and reports
        verdict = "fails as it must" if caught else "MISSED"
        first = reports[0] if reports else "no mismatch reported"
        print(f"  {name:22s} {source}, exit {result.returncode}, {first}: {verdict}")
        if not caught:
            misses.append(name)

    if misses:
        print(f"lockstep bad copies: FAIL, the comparison missed {', '.join(misses)}")
        return 1
    print(f"lockstep bad copies: PASS, all {len(MUTANTS)} copies failed the comparison")
    return 0


if __name__ == "__main__":
    sys.exit(main())
