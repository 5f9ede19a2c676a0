#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

# file, register: the output register's unknown value lasts only until the
# core leaves reset; the state registers and the BIST flag keep theirs, and
# mostly show it by stopping the traffic, because the RTL's if statements
# treat an unknown condition as false
MUTANTS = [
    ("dru_output.sv", "out_sol"),
    ("dru_ingress.sv", "state"),
    ("dru_tap.sv", "state"),
    ("dru_mbist.sv", "bist_active"),
]


# the reset assignment becomes a null statement, which keeps the branch legal
def remove_reset(text, register):
    lines = text.splitlines(keepends=True)
    assignment = re.compile(r"^(\s*)" + re.escape(register) + r"\s*<=\s*[^;]+;\s*$")
    for number, line in enumerate(lines):
        match = assignment.match(line)
        if not match:
            continue
        for earlier in reversed(lines[max(0, number - 8):number]):
            if re.search(r"\belse\b", earlier):
                break
            if re.search(r"\bif\s*\(\s*(rst|clear|!\s*\w*rst\w*)\s*\)", earlier):
                lines[number] = match.group(1) + ";\n"
                return "".join(lines), number + 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("xcheck bad inputs: no check command")

    misses = []
    for file_name, register in MUTANTS:
        folder = os.path.join(arguments.work, f"{file_name.removesuffix('.sv')}.{register}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for path in glob.glob(os.path.join(arguments.rtl, "*.sv")):
            shutil.copy(path, folder)
        with open(os.path.join(arguments.rtl, file_name)) as handle:
            text, line = remove_reset(handle.read(), register)
        if text is None:
            print(f"  {register:12s} no reset assignment found in {file_name}: MISSED")
            misses.append(register)
            continue
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)

        result = subprocess.run(check + ["--rtl-dir", folder], capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        reasons = [line.split("xcheck: ", 1)[1] for line in result.stdout.splitlines()
                   if "xcheck: unknown" in line or "xcheck: FAIL," in line]
        verdict = "fails as it must" if result.returncode == 1 and reasons else "MISSED"
        first = reasons[0] if reasons else "no reason given"
        print(f"  {register:12s} reset removed at {file_name}:{line}, exit {result.returncode}, first report: {first}: {verdict}")
        if verdict == "MISSED":
            misses.append(register)

    if misses:
        print(f"xcheck bad inputs: FAIL, the check missed {', '.join(misses)}")
        return 1
    print("xcheck bad inputs: PASS, every copy failed the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
