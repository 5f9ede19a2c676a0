#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

# pins whose nets change the function when exchanged
ASYMMETRIC = {
    "AO21": ("A1", "B"),
    "OA21": ("A1", "B"),
    "AOI21": ("A1", "B"),
    "OAI21": ("A1", "B"),
    "AO22": ("A1", "B1"),
    "OA22": ("A1", "B1"),
}

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instances(text):
    for match in STATEMENT.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        yield match


def exchange(text, match, first, second):
    body = match.group(3)
    pins = dict(PIN.findall(body))
    swapped = {first: pins[second], second: pins[first]}
    body = PIN.sub(lambda m: f".{m.group(1)}({swapped.get(m.group(1), m.group(2))})", body)
    return text[:match.start(3)] + body + text[match.end(3):]


def rewire(text, match, pin, net):
    body = PIN.sub(lambda m: f".{m.group(1)}({net if m.group(1) == pin else m.group(2)})", match.group(3))
    return text[:match.start(3)] + body + text[match.end(3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--swaps", type=int, default=2)
    parser.add_argument("check", nargs=argparse.REMAINDER,
                        help="the check command, with {work} and {netlist} in it")
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check or not any("{netlist}" in word for word in check):
        sys.exit("equivalence bad inputs: no check command with {netlist}")

    with open(arguments.netlist) as handle:
        text = handle.read()
    generator = random.Random(arguments.seed)

    # gates with two different signal nets on an asymmetric pair
    candidates = []
    for match in instances(text):
        kind = re.sub(r"x\w*?_ASAP7_75t_\w+$", "", match.group(1))
        if kind not in ASYMMETRIC:
            continue
        pins = dict(PIN.findall(match.group(3)))
        first, second = ASYMMETRIC[kind]
        if first in pins and second in pins and pins[first] != pins[second] \
                and not re.match(r"^\d+'", pins[first]) and not re.match(r"^\d+'", pins[second]):
            candidates.append((match.group(2).strip(), first, second))
    if len(candidates) < arguments.swaps:
        sys.exit(f"equivalence bad inputs: only {len(candidates)} gates to swap")
    mutants = {}
    for index, (name, first, second) in enumerate(generator.sample(candidates, arguments.swaps)):
        match = next(m for m in instances(text) if m.group(2).strip() == name)
        mutants[f"swap_{index}"] = (f"{name}: {first} and {second} exchanged", exchange(text, match, first, second))

    # a scan flop whose scan enable comes from a scan input instead
    flops = [m for m in instances(text) if m.group(1).startswith("SDFH")]
    if not flops:
        sys.exit("equivalence bad inputs: no scan flops")
    flop = generator.choice(flops)
    scan_in = re.search(r"\binput\s+\[(\d+):\d+\]\s+scan_in\s*;", text)
    if not scan_in:
        sys.exit("equivalence bad inputs: no scan_in port")
    mutants["scan_enable"] = (f"{flop.group(2).strip()}: SE from scan_in[0]",
                              rewire(text, flop, "SE", "scan_in[0]"))

    # The unchanged netlist passes and every mutant fails. A mutant that ends
    # with no answer (2) fails the check too, but shows no difference, so it
    # is named apart; a refused job or a crash is never taken as caught.
    runs = [("design", "unchanged", text, (0,))] + [(key, what, body, (1, 2)) for key, (what, body) in mutants.items()]
    outcome = {0: "passed", 1: "caught with a difference", 2: "failed with no answer"}
    missed = []
    for key, what, body, expected in runs:
        folder = os.path.join(arguments.work, key)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "net.v")
        with open(netlist, "w") as handle:
            handle.write(body)
        command = [word.replace("{work}", os.path.join(folder, "check")).replace("{netlist}", netlist)
                   for word in check]
        start = time.time()
        with open(os.path.join(folder, "run.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        verdict = outcome.get(status, "refused or crashed")
        print(f"equivalence bad inputs: {key} ({what}): exit {status}, {verdict}, {time.time() - start:.0f} s")
        if status not in expected:
            missed.append(key)
            with open(os.path.join(folder, "run.log")) as log:
                sys.stdout.write("".join(log.readlines()[-5:]))
    if missed:
        print(f"equivalence bad inputs: not as expected: {' '.join(missed)}")
        print("command: " + shlex.join(check))
        sys.exit(1)


if __name__ == "__main__":
    main()
