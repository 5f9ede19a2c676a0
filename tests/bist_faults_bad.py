#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

MODELS = {
    "wide": ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"],
    "lb256": ["tb/fakeram7_256x256.v", "tb/models/fakeram_256x64.v"],
}

# each model's comparison of the fault's address with the accessed one
ADDRESS_TESTS = [(r"fault_addr == \{", "(fault_addr ^ 128) == {"),
                 (r"faulty_address == address", "(faulty_address ^ 128) == address")]


# the model plants the fault at the address with bit 7 inverted
def model_address_bit7(folder, arguments):
    models = []
    for path in MODELS[arguments.part]:
        with open(path) as handle:
            text = handle.read()
        count = 0
        for pattern, replacement in ADDRESS_TESTS:
            text, found = re.subn(pattern, replacement, text)
            count += found
        if count != 1:
            return None
        models.append(os.path.join(folder, os.path.basename(path)))
        with open(models[-1], "w") as handle:
            handle.write(text)
    return ["--macro-model", *models]


# the BIST result register loses address bit 7
def mbist_address_bit7(folder, arguments):
    return edit_mbist(folder, arguments, "fail_address <= {1'b0, mismatch_address[6:0]};")


def edit_mbist(folder, arguments, assignment):
    rtl = os.path.join(folder, "rtl")
    os.makedirs(rtl)
    for path in glob.glob(os.path.join(arguments.rtl, "*.sv")):
        shutil.copy(path, rtl)
    path = os.path.join(rtl, "dru_mbist.sv")
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r"fail_address <= mismatch_address;", lambda match: assignment, text)
    if count != 1:
        return None
    with open(path, "w") as handle:
        handle.write(text)
    return ["--rtl-dir", rtl]


# the BIST result register holds address bit 7 at 1
def mbist_address_bit7_set(folder, arguments):
    return edit_mbist(folder, arguments, "fail_address <= {1'b1, mismatch_address[6:0]};")


# two run-table macros trade instance names, so the fault lands in the other one
def netlist_swapped_macros(folder, arguments):
    return edit_netlist(folder, arguments, {
        r"\u_sram_rt0_even.u_macro ": r"\u_sram_rt0_odd.u_macro ",
        r"\u_sram_rt0_odd.u_macro ": r"\u_sram_rt0_even.u_macro ",
    })


# a renamed macro instance no longer takes the fault
def netlist_renamed_macro(folder, arguments):
    return edit_netlist(folder, arguments, {r"\u_sram_lb1_even.u_macro ": "line_buffer_macro_2 "})


# the derivative's two line-buffer macros trade instance names
def netlist_swapped_line_buffers(folder, arguments):
    return edit_netlist(folder, arguments, {
        r"\u_sram_lb0.u_macro ": r"\u_sram_lb1.u_macro ",
        r"\u_sram_lb1.u_macro ": r"\u_sram_lb0.u_macro ",
    })


def netlist_renamed_line_buffer(folder, arguments):
    return edit_netlist(folder, arguments, {r"\u_sram_lb1.u_macro ": "line_buffer_macro_2 "})


def edit_netlist(folder, arguments, names):
    if not arguments.netlist or not os.path.isfile(arguments.netlist):
        return None
    with open(arguments.netlist) as handle:
        text = handle.read()
    pattern = re.compile("|".join(re.escape(name) for name in names))
    text, count = pattern.subn(lambda match: names[match.group(0)], text)
    if count != len(names):
        return None
    path = os.path.join(folder, "6_final.v")
    with open(path, "w") as handle:
        handle.write(text)
    return ["--netlist", path]


# the design is right and the check is told a wrong address or macro
def claim_wrong_address(folder, arguments):
    return ["--expect", "u_sram_lb0_odd:1"]


def claim_wrong_macro(folder, arguments):
    return ["--expect", "u_sram_lb1_odd:129"]


def claim_wrong_line_buffer_address(folder, arguments):
    return ["--expect", "u_sram_lb1:1"]


def claim_wrong_line_buffer(folder, arguments):
    return ["--expect", "u_sram_lb0:129"]


# name, edit, fault, the finding it must give, whether the bench must fail too
CASES = [
    ("model_address_bit7", model_address_bit7, "u_sram_lb1_odd:164:127:0", "reported macro 3 address 36,", True),
    ("mbist_address_bit7", mbist_address_bit7, "u_sram_rt1_even:224:63:0", "reported macro 6 address 96,", True),
    ("mbist_address_bit7_set", mbist_address_bit7_set, "u_sram_lb0_even:106:64:1", "reported macro 0 address 234,", True),
    ("netlist_swapped_macros", netlist_swapped_macros, "u_sram_rt0_even:152:0:0", "reported macro 5 address 152,", True),
    ("netlist_renamed_macro", netlist_renamed_macro, "u_sram_lb1_even:194:0:1", "planted 0 faults", True),
    ("claim_wrong_address", claim_wrong_address, "u_sram_lb0_odd:129:127:1", "expected macro 1 address 1", False),
    ("claim_wrong_macro", claim_wrong_macro, "u_sram_lb0_odd:129:127:1", "expected macro 3 address 129", False),
]

# the same for the line-buffer derivative, whose line buffers are macros 0 and 2
CASES_LB256 = [
    ("model_address_bit7", model_address_bit7, "u_sram_lb1:164:255:0", "reported macro 2 address 36,", True),
    ("mbist_address_bit7", mbist_address_bit7, "u_sram_rt1_even:224:63:0", "reported macro 6 address 96,", True),
    ("mbist_address_bit7_set", mbist_address_bit7_set, "u_sram_lb0:106:128:1", "reported macro 0 address 234,", True),
    ("netlist_swapped_macros", netlist_swapped_line_buffers, "u_sram_lb0:152:0:0", "reported macro 2 address 152,", True),
    ("netlist_renamed_macro", netlist_renamed_line_buffer, "u_sram_lb1:194:0:1", "planted 0 faults", True),
    ("claim_wrong_address", claim_wrong_line_buffer_address, "u_sram_lb1:129:255:1", "expected macro 2 address 1", False),
    ("claim_wrong_macro", claim_wrong_line_buffer, "u_sram_lb1:129:255:1", "expected macro 0 address 129", False),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--part", choices=sorted(MODELS), default="wide")
    parser.add_argument("--command", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("bist faults bad inputs: no check command")

    files_list = os.path.join(arguments.work, "files.f")
    misses = []
    for name, edit, fault, finding, bench_fails in (CASES_LB256 if arguments.part == "lb256" else CASES):
        folder = os.path.join(arguments.work, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        options = edit(folder, arguments)
        if options is None:
            print(f"  {name:24s} could not be made: MISSED")
            misses.append(name)
            continue

        case_list = os.path.join(folder, "files.f")
        command = arguments.command.replace(files_list, case_list)
        if command == arguments.command:
            sys.exit(f"bist faults bad inputs: the simulator command does not name {files_list}")
        call = [part.replace(files_list, case_list) for part in check]
        call += ["--command", command, "--fault", fault, *options]
        result = subprocess.run(call, capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)

        found = [line.strip() for line in result.stdout.splitlines() if finding in line]
        bench_failed = any("bench: BENCH FAIL" in line for line in result.stdout.splitlines())
        caught = result.returncode == 1 and found and bench_failed == bench_fails
        first = found[0] if found else "no such finding"
        print(f"  {name:24s} fault {fault}, exit {result.returncode}, "
              f"bench {'failed' if bench_failed else 'passed'}, finding: {first}: "
              f"{'fails as it must' if caught else 'MISSED'}")
        if not caught:
            misses.append(name)

    if misses:
        print(f"bist faults bad inputs: FAIL, the check missed {', '.join(misses)}")
        return 1
    print("bist faults bad inputs: PASS, every bad input failed the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
