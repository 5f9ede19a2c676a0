#!/usr/bin/env python3

import argparse
import re
import sys


def split_module(text):
    match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit("netlist_copy: no module header")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--remove-port", action="append", default=[],
                        help="a top port, bus or bit-blasted, to keep as an inner wire")
    parser.add_argument("--drop-unconnected", action="append", default=[],
                        help="regular expression of cell types that may be left out when they connect nothing")
    args = parser.parse_args()

    with open(args.input) as handle:
        text = handle.read()

    # port list
    header = split_module(text)
    ports = [port.strip() for port in header.group(2).split(",") if port.strip()]
    missing = [name for name in args.remove_port if name not in ports]
    if missing:
        sys.exit(f"netlist_copy: no port {' '.join(missing)} in {args.input}")
    kept = [port for port in ports if port not in args.remove_port]
    text = (text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):])

    # declarations become wires
    for name in args.remove_port:
        pattern = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        text, count = pattern.subn(r"\1wire\3", text)
        if count != 1:
            sys.exit(f"netlist_copy: port {name} declared {count} times")

    # cells without connections
    dropped = 0
    for cell in args.drop_unconnected:
        pattern = re.compile(r"^\s*(" + cell + r")\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
        text, count = pattern.subn("", text)
        dropped += count
        left = re.findall(r"^\s*(" + cell + r")\s+\S+\s*\(", text, re.M)
        if left:
            sys.exit(f"netlist_copy: {len(left)} cells of {cell} have connections")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"netlist_copy: {len(args.remove_port)} ports made wires, {dropped} unconnected cells left out")


if __name__ == "__main__":
    main()
