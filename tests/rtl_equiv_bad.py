#!/usr/bin/env python3
import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time

# one bit of a constant changed in a copy of the sources: (key, file, text, changed text)
CHANGES = [
    ("id_bit", "rtl/dru_apb_regs.sv", "32'h4452_5502", "32'h4452_5503"),
    ("beat_step", "rtl/dru_line_buffer.sv", "beat <= position + 11'd1;", "beat <= position + 11'd3;"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--source", action="append", required=True, help="a source, relative to the project's root")
    parser.add_argument("check", nargs=argparse.REMAINDER,
                        help="the check command, with {work} in it and {tree} before each candidate source")
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check or not any("{tree}" in word for word in check):
        sys.exit("rtl equivalence bad inputs: no check command with {tree}")

    texts = {}
    for source in arguments.source:
        with open(source) as handle:
            texts[source] = handle.read()
    for key, source, text, changed in CHANGES:
        if source not in texts or texts[source].count(text) != 1:
            sys.exit(f"rtl equivalence bad inputs: {key}: '{text}' is not once in {source}")

    # The unchanged copy passes and every changed one fails with a
    # difference. No answer (2), a refused job or a crash is never taken as
    # caught.
    runs = [("design", "unchanged", None, 0)]
    runs += [(key, f"{source}: {text} became {changed}", (source, text, changed), 1) for key, source, text, changed in CHANGES]
    outcome = {0: "passed", 1: "caught with a difference", 2: "no answer"}
    missed = []
    for key, what, change, expected in runs:
        folder = os.path.abspath(os.path.join(arguments.work, key))
        tree = os.path.join(folder, "tree")
        shutil.rmtree(folder, ignore_errors=True)
        for source, body in texts.items():
            if change and change[0] == source:
                body = body.replace(change[1], change[2])
            os.makedirs(os.path.dirname(os.path.join(tree, source)), exist_ok=True)
            with open(os.path.join(tree, source), "w") as handle:
                handle.write(body)
        command = [word.replace("{work}", os.path.join(folder, "check")).replace("{tree}", tree) for word in check]
        start = time.time()
        with open(os.path.join(folder, "run.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        verdict = outcome.get(status, "refused or crashed")
        print(f"rtl equivalence bad inputs: {key} ({what}): exit {status}, {verdict}, {time.time() - start:.0f} s")
        if status != expected:
            missed.append(key)
            with open(os.path.join(folder, "run.log")) as log:
                sys.stdout.write("".join(log.readlines()[-5:]))
    if missed:
        print(f"rtl equivalence bad inputs: not as expected: {' '.join(missed)}")
        print("command: " + shlex.join(check))
        sys.exit(1)


if __name__ == "__main__":
    main()
