#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

# name, source, text, replacement, top: each copy breaks one change of the
# grade, of the low-power revision or of the line-buffer derivative where
# only the side-by-side comparison can see it, since the copies run without
# the RTL's own assertions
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
    ("head_after_advance", "rtl/dru_check.sv",
     "assign head = (REACH_BITS+1)'({write_pointer, LANE_SHIFT'(lane)});",
     "assign head = (REACH_BITS+1)'({(write_pointer == POINTER_BITS'(ENTRIES / LANES - 1)) ? '0 : "
     "write_pointer + 1'b1, LANE_SHIFT'(lane)});",
     "lockstep_window_tb"),
    ("head_last_written", "rtl/dru_check.sv",
     "assign head = (REACH_BITS+1)'({write_pointer, LANE_SHIFT'(lane)});",
     "assign head = (REACH_BITS+1)'({(write_pointer == '0) ? POINTER_BITS'(ENTRIES / LANES - 1) : "
     "write_pointer - 1'b1, LANE_SHIFT'(lane)});",
     "lockstep_window_tb"),
    ("lanes_reversed", "rtl/dru_window.sv",
     "entries <= write_right;",
     "entries <= {write_right[W-1:0], write_right[2*W-1:W]};",
     "lockstep_window_tb"),
    ("pointer_wrap_130", "rtl/dru_window.sv",
     "write_pointer <= (write_pointer == POINTER_BITS'(PAIRS - 1)) ? '0 : write_pointer + 1'b1;",
     "write_pointer <= (write_pointer == POINTER_BITS'(PAIRS)) ? '0 : write_pointer + 1'b1;",
     "lockstep_window_tb"),
    ("pointer_wrap_128", "rtl/dru_window.sv",
     "write_pointer <= (write_pointer == POINTER_BITS'(PAIRS - 1)) ? '0 : write_pointer + 1'b1;",
     "write_pointer <= (write_pointer == POINTER_BITS'(PAIRS - 2)) ? '0 : write_pointer + 1'b1;",
     "lockstep_window_tb"),
    ("select_wrap_257", "rtl/dru_check.sv",
     "assign wrapped = head + (REACH_BITS+1)'(ENTRIES)",
     "assign wrapped = head + (REACH_BITS+1)'(ENTRIES - 1)",
     "lockstep_window_tb"),
    ("partial_word_at_once", "rtl/dru_line_buffer.sv",
     "write_pending <= (cls_valid & word_end & ~partial) | (tail_wait == SLOT_BITS'(1));",
     "write_pending <= cls_valid & word_end;",
     "lockstep_block_tb"),
    ("word_pixels_reversed", "rtl/dru_line_buffer.sv",
     "assign new_data = WORD_BITS'(word);",
     "assign new_data = WORD_BITS'({<<15{word}});",
     "lockstep_block_tb"),
    ("held_word_dropped", "rtl/dru_line_buffer.sv",
     "hold_valid <= write_pending & ~mid_grant[write_macro];",
     "hold_valid <= 1'b0;",
     "lockstep_block_tb"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--list", action="append", required=True, metavar="TOP=FILE",
                        help="the passing run's file list of each harness")
    parser.add_argument("--names", help="the copies to run, with commas between them; all by default")
    parser.add_argument("--top", help="run every copy under this top, whose list --list gives")
    parser.add_argument("--expect", default="^LOCKSTEP MISMATCH",
                        help="a line that shows the failure; the exit status is judged only by default")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("lockstep bad copies: no command")
    lists = dict(item.split("=", 1) for item in arguments.list)
    names = arguments.names.split(",") if arguments.names else [mutant[0] for mutant in MUTANTS]
    unknown = set(names) - {mutant[0] for mutant in MUTANTS}
    if unknown:
        sys.exit(f"lockstep bad copies: no copy named {', '.join(sorted(unknown))}")
    expect = re.compile(arguments.expect)
    mutants = [mutant for mutant in MUTANTS if mutant[0] in names]

    misses = []
    for name, source, text, replacement, top in mutants:
        top = arguments.top or top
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
        reports = [line for line in log.splitlines() if expect.search(line)]
        passed = any(re.match(r"(BENCH|LOCKSTEP) PASS", line) for line in log.splitlines())
        if arguments.top:
            caught = reports and not passed
        else:
            caught = result.returncode != 0 and reports
        verdict = "fails as it must" if caught else "MISSED"
        first = reports[0] if reports else "no mismatch reported"
        print(f"  {name:22s} {source}, exit {result.returncode}, {first}: {verdict}")
        if not caught:
            misses.append(name)

    if misses:
        print(f"lockstep bad copies: FAIL, the comparison missed {', '.join(misses)}")
        return 1
    print(f"lockstep bad copies: PASS, all {len(mutants)} copies failed the comparison")
    return 0


if __name__ == "__main__":
    sys.exit(main())
