#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb


class MutationError(Exception):
    pass


def group_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise MutationError("unbalanced group")


def timing_groups(text, pin, timing_type):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise MutationError(f"no pin {pin}")
    end = group_end(text, start)
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", text[start:end]):
        first = start + match.start()
        last = group_end(text, first)
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[first:last]):
            groups.append((first, last))
    if not groups:
        raise MutationError(f"pin {pin} has no {timing_type} arc")
    return groups


def shift_tables(text, pin, timing_type, tables, delta):
    for first, last in reversed(timing_groups(text, pin, timing_type)):
        group = text[first:last]
        for table in tables:
            group = re.sub(rf"({table}\([^)]*\)\s*\{{\s*values\()([^)]*)(\))",
                           lambda match: match.group(1) + re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group(0)) + delta:g}",
                                                                 match.group(2)) + match.group(3), group)
        text = text[:first] + group + text[last:]
    return text


def drop_timing(text, pin, timing_type):
    first, last = timing_groups(text, pin, timing_type)[0]
    return text[:first] + text[last:]


def lef_pin_moved(text):
    block = re.search(r"  PIN in_left\[0\]\n.*?  END in_left\[0\]\n", text, re.S)
    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                   lambda match: f"RECT  {match.group(1)} {float(match.group(2)) + 0.024:g} {match.group(3)} "
                                 f"{float(match.group(4)) + 0.024:g}", block.group(0))
    return text.replace(block.group(0), moved)


def lef_size(text):
    return re.sub(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) - 0.054:g} BY", text, count=1)


def lef_strap_missing(text):
    return re.sub(r"(    LAYER M8 ;\n)     RECT [^\n]*\n", r"\1", text, count=1)


def lef_supply_use(text):
    return re.sub(r"(  PIN VDD\n    DIRECTION INOUT ;\n    USE )POWER", r"\1SIGNAL", text, count=1)


def spef_net_dropped(text):
    index = re.search(r"^\*(\d+) out_disp\[0\]$", text, re.M).group(1)
    return re.sub(rf"\*D_NET \*{index} .*?\*END\n", "", text, count=1, flags=re.S)


def netlist_cell_dropped(text):
    return re.sub(r"\n\s*BUFx\w+ scan_in_buffer_3 \([^;]*;", "", text, count=1)


def scan_def_swapped(text):
    lines = text.split("\n")
    start = lines.index("  - chain_4")
    cells = [at for at in range(start, len(lines)) if re.search(r"\( IN SI \)", lines[at])]
    first, second = cells[100], cells[101]
    lines[first], lines[second] = lines[second], lines[first]
    return "\n".join(lines)


def scan_mode_setting(text):
    return re.sub(r"^(mode\tshift\t.*scan_en\t)1", r"\g<1>0", text, count=1, flags=re.M)


def scan_lockup_tree(text):
    return re.sub(r"^(cell\t\d+\t\d+\tscan_lockup_\d+_\d+\tlockup\tD\tQ\t)clk\t", r"\1u_pclk_mux.u_mux\t", text,
                  count=1, flags=re.M)


def sdc_helper_sourced(text):
    return re.sub(r"^set core \[list -clock clk -reference_pin [^\n]*$",
                  "source /opt/signoff/sdc.tcl\nset core [at_mean_arrival clk]", text, count=1, flags=re.M)


def sdc_budget_unresolved(text):
    return re.sub(r"^(set core \[list -clock clk) -reference_pin \[get_pins \{[^}]*\}\]\]$", r"\1]", text, count=1,
                  flags=re.M)


def sdc_mode_unresolved(text):
    return re.sub(r"^(set_case_analysis 0 \[get_ports scan_en\])$", "if {[info exists ::env(SIGNOFF_MODE)]} {\n  \\1\n}",
                  text, count=1, flags=re.M)


MUTANTS = [
    ("lef_pin_moved", "dru.lef", lef_pin_moved, ["lef pins"]),
    ("lef_size", "dru.lef", lef_size, ["lef size"]),
    ("lef_strap_missing", "dru.lef", lef_strap_missing, ["lef M8"]),
    ("lef_supply_use", "dru.lef", lef_supply_use, ["lef pins", "lef supply pins"]),
    ("gds_top_renamed", "dru.gds", None, ["gds top cell"]),
    ("lib_input_setup", "dru_slow.lib",
     lambda text: shift_tables(text, "in_left[0]", "setup_rising", ["rise_constraint", "fall_constraint"], 5.0),
     ["liberty slow"]),
    ("lib_output_delay", "dru_fast.lib",
     lambda text: shift_tables(text, "out_disp[0]", "rising_edge", ["cell_rise", "cell_fall"], 5.0), ["liberty fast"]),
    ("lib_hold_dropped", "dru_slow.lib", lambda text: drop_timing(text, "paddr[0]", "hold_rising"), ["liberty slow"]),
    ("spef_net_dropped", "dru_slow.spef", spef_net_dropped, ["spef slow"]),
    ("netlist_cell_dropped", "dru.v", netlist_cell_dropped, ["netlist cells"]),
    ("scan_def_swapped", "dru_scan.def", scan_def_swapped, ["scan def"]),
    ("scan_mode_setting", "dru_scan.txt", scan_mode_setting, ["scan shift settings"]),
    ("scan_lockup_tree", "dru_scan.txt", scan_lockup_tree, ["scan clock trees"]),
    ("sdc_file_dropped", "dru_shift_fast.sdc", None, ["sdc files", "sdc shift"]),
    ("sdc_helper_sourced", "dru_func_slow.sdc", sdc_helper_sourced, ["sdc func"]),
    ("sdc_budget_unresolved", "dru_tap_fast.sdc", sdc_budget_unresolved, ["sdc tap"]),
    ("sdc_mode_unresolved", "dru_func_fast.sdc", sdc_mode_unresolved, ["sdc func"]),
]


def make_copy(views, work, name, target, mutate):
    folder = os.path.join(work, name, "views")
    shutil.rmtree(os.path.join(work, name), ignore_errors=True)
    os.makedirs(folder)
    for entry in os.listdir(views):
        source = os.path.abspath(os.path.join(views, entry))
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(folder, entry))
        elif entry != target:
            os.symlink(source, os.path.join(folder, entry))
    path = os.path.join(folder, target)
    if name == "gds_top_renamed":
        layout = kdb.Layout()
        layout.read(os.path.join(views, target))
        layout.top_cell().name = "dru_copy"
        layout.write(path)
    elif name != "sdc_file_dropped":
        with open(os.path.join(views, target)) as handle:
            text = handle.read()
        changed = mutate(text)
        if changed == text:
            raise MutationError(f"{name} changed nothing in {target}")
        with open(path, "w") as handle:
            handle.write(changed)
    return folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("views bad inputs: no check command")

    missed = []
    for name, target, mutate, expected in MUTANTS:
        if arguments.only and name not in arguments.only:
            continue
        try:
            views = make_copy(arguments.views, arguments.work, name, target, mutate)
        except (MutationError, AttributeError, ValueError, IndexError, OSError) as error:
            print(f"{name}: could not be made: {error}")
            missed.append(name)
            continue
        folder = os.path.dirname(views)
        report = os.path.join(folder, "check", "report.txt")
        command = [word.replace("{views}", views).replace("{check}", os.path.join(folder, "check")) for word in check]
        with open(os.path.join(folder, "check.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        failed = []
        if os.path.exists(report):
            with open(report) as handle:
                failed = [line.split(":")[0][5:] for line in handle if line.startswith("FAIL ")]
        caught = result.returncode != 0 and any(item in failed for item in expected)
        print(f"{name}: {'caught' if caught else 'not caught'} (exit {result.returncode}; failed {', '.join(failed) or 'nothing'})")
        if not caught:
            missed.append(name)
    if missed:
        print(f"views bad inputs not caught: {', '.join(missed)}")
        return 1
    print("every bad copy of the views was caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
