#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys


def plain_name(name):
    return name.strip().replace("\\", "")


def read_chains(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t")
    chains = {}
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        chains.setdefault(int(fields["chain"]), []).append((int(fields["position"]), fields))
    return header, {chain: [fields for _, fields in sorted(members)] for chain, members in chains.items()}


def instance_span(text, name):
    escaped = re.escape(plain_name(name))
    pattern = r"\n\s*[A-Za-z_]\w*\s+(?:\\" + escaped + r"\s|" + escaped + r"\b)\s*\("
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"scan shift bad inputs: {name} not found in the netlist")
    return match.start(), text.index(";", match.end())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"scan shift bad inputs: {name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"scan shift bad inputs: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        sys.exit("scan shift bad inputs: no check command")

    with open(arguments.netlist) as handle:
        text = handle.read()
    header, chains = read_chains(arguments.chains)

    # a flop in mid-chain whose predecessor is also a flop
    generator = random.Random(arguments.seed)
    chain = generator.choice(sorted(chains))
    members = chains[chain]
    candidates = [k for k in range(1, len(members))
                  if members[k]["kind"] == "flop" and members[k - 1]["kind"] == "flop"]
    if not candidates:
        sys.exit(f"scan shift bad inputs: chain {chain} has no two flops in a row")
    position = generator.choice(candidates)
    target = members[position]["instance"]
    before = members[position - 1]["instance"]
    print(f"scan shift bad inputs: chain {chain}, position {position}, {plain_name(target)}")

    cases = {
        # the flop takes the scan input of its predecessor
        "skip": (set_pin(text, target, "SI", pin_net(text, before, "SI")), None, f"chain {chain}:"),
        "stuck": (set_pin(text, target, "SI", "1'b0"), None, f"chain {chain}:"),
        "no_scan_enable": (set_pin(text, target, "SE", "1'b0"), None, f"chain {chain}:"),
        # the chain list forgets the flop
        "unlisted": (text, position, f"off chains: {plain_name(target)} "),
    }

    misses = []
    for case, (netlist_text, dropped, expected) in cases.items():
        folder = os.path.abspath(os.path.join(arguments.work, case))
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "netlist.v")
        with open(netlist, "w") as handle:
            handle.write(netlist_text)
        chain_list = os.path.abspath(arguments.chains)
        if dropped is not None:
            chain_list = os.path.join(folder, "chains.txt")
            with open(chain_list, "w") as handle:
                handle.write("\t".join(header) + "\n")
                for number, members in sorted(chains.items()):
                    kept = [fields for k, fields in enumerate(members) if number != chain or k != dropped]
                    for k, fields in enumerate(kept):
                        fields = dict(fields, position=str(k))
                        handle.write("\t".join(fields[column] for column in header) + "\n")

        command = check + ["--netlist", netlist, "--chains", chain_list, "--work", os.path.join(folder, "work")]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        named = any(line.startswith("scan shift: FAIL: " + expected) for line in result.stdout.splitlines())
        verdict = "fails as it must" if result.returncode == 1 and named else "MISSED"
        print(f"  {case:15s} exit {result.returncode}  {verdict}")
        if verdict == "MISSED":
            misses.append(case)

    if misses:
        print(f"scan shift bad inputs: FAIL, the check missed {', '.join(misses)}")
        return 1
    print("scan shift bad inputs: PASS, every broken input failed the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
