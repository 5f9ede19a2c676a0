#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import shlex
import subprocess
import sys

CLOCK_PERIOD_NS = 10
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


class CannotRun(Exception):
    pass


def plain_name(name):
    return name.strip().replace("\\", "")


def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no chain list {path}")
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        needed = ["chain", "position", "instance", "kind"]
        if any(column not in header for column in needed):
            raise CannotRun(f"{path}: header lacks one of {needed}")
        index = {column: header.index(column) for column in header}
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                chain = int(fields[index["chain"]])
                position = int(fields[index["position"]])
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line")
            kind = fields[index["kind"]]
            if kind not in ("flop", "lockup"):
                raise CannotRun(f"{path}:{number}: unknown kind {kind}")
            chains.setdefault(chain, []).append((position, plain_name(fields[index["instance"]]), kind))
    for chain, members in chains.items():
        members.sort()
        if [position for position, _, _ in members] != list(range(len(members))):
            raise CannotRun(f"{path}: chain {chain} has gaps or repeats in its positions")
        chains[chain] = [(name, kind) for _, name, kind in members]
    return chains


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotRun(f"{path}: no module {top}")
    body = match.group(1)

    ports = {}
    instances = {}
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            width = 1
            if declaration.group(2):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
            for name in declaration.group(5).split(","):
                ports[plain_name(name)] = (declaration.group(1), width)
            continue
        word = statement.split(None, 1)[0]
        if word in KEYWORDS:
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CannotRun(f"{path}: unparsed statement: {statement[:120]}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)))
        instances[plain_name(instance.group(2))] = (instance.group(1), pins)
    if not ports:
        raise CannotRun(f"{path}: module {top} declares no ports")
    return ports, instances


def liberty_cell_names(paths):
    names = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names += re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", handle.read(), re.M)
    return names


def build_cell_models(liberty, yosys, work):
    for path in liberty:
        if not os.path.isfile(path):
            raise CannotRun(f"no liberty file {path}")
    models = os.path.join(work, "cells.v")
    if os.path.exists(models):
        os.remove(models)
    script = " ".join(f"read_liberty -ignore_miss_func -overwrite {shlex.quote(path)};" for path in liberty)
    script += f" write_verilog -noattr {shlex.quote(models)}"
    result = subprocess.run([*shlex.split(yosys), "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(models):
        raise CannotRun(f"cell models: {result.stderr.strip()[-400:]}")

    # The reader leaves out integrated clock gates, so they get a model here:
    # a latch open while the clock is low, and an and gate.
    gates = [name for name in liberty_cell_names(liberty) if name.startswith("ICG")]
    with open(models, "a") as handle:
        for name in sorted(set(gates)):
            handle.write(
                f"module {name}(GCLK, ENA, SE, CLK);\n"
                "  input ENA, SE, CLK;\n"
                "  output GCLK;\n"
                "  reg enable;\n"
                "  always @* if (!CLK) enable = ENA | SE;\n"
                "  assign GCLK = CLK & enable;\n"
                "endmodule\n")
    return models, set(gates)


def model_kinds(models):
    with open(models) as handle:
        text = handle.read()
    kinds = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
        if re.search(r"always\s*@\s*\((pos|neg)edge", body):
            kinds[name] = "flop"
        elif "always" in body:
            kinds[name] = "latch"
        else:
            kinds[name] = "combinational"
    return kinds


def write_harness(path, ports, cycles, chain_count):
    fixed = {"clk": "clk", "test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "presetn": "1'b1",
             "trst_n": "1'b0", "scan_in": "scan_in", "scan_out": "scan_out"}
    for name in ("clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise CannotRun(f"netlist top has no port {name}")
    if ports["scan_in"][1] != chain_count or ports["scan_out"][1] != chain_count:
        raise CannotRun(f"scan ports are not {chain_count} bits wide")

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in fixed:
            connections.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    connection_text = ",\n".join(connections)

    with open(path, "w") as handle:
        handle.write(f"""// generated by scripts/scan_shift.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{chain_count - 1}:0] scan_in;
  wire [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] pattern [CYCLES];
  integer samples;

  always #{CLOCK_PERIOD_NS / 2} clk = ~clk;

  dru dut (
{connection_text}
  );

  // drive after each falling edge, sample 1 ns before the next rising edge
  initial begin
    $readmemh("pattern.hex", pattern);
    samples = $fopen("samples.txt", "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #{CLOCK_PERIOD_NS / 2 - 1};
      $fwrite(samples, "%h\\n", scan_out);
      #1;
      if (cycle + 1 < CYCLES)
        scan_in = pattern[cycle + 1];
    end
    $fwrite(samples, "end\\n");
    $fclose(samples);
    $finish;
  end

endmodule
""")


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"timed out after {timeout} s: see {log}")
        except FileNotFoundError:
            raise CannotRun(f"no such program: {command[0]}")
    if result.returncode != 0:
        raise CannotRun(f"exit status {result.returncode}: see {log}")


def fit_shift(outputs, bits, cycles):
    for delay in range(1, cycles - 16):
        for inversion in (0, 1):
            if all(outputs[k] == bits[k - delay + 1] ^ inversion for k in range(delay - 1, cycles)):
                return delay, inversion
    return None


def check(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    chains = read_chains(arguments.chains)
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    print(f"scan shift: {arguments.netlist}: {len(instances)} instances; {arguments.chains}: {len(chains)} chains")

    models, gates = build_cell_models(arguments.liberty, arguments.yosys, work)
    kinds = model_kinds(models)
    kinds.update({gate: "clock gate" for gate in gates})
    macro_files = [os.path.abspath(path) for pattern in arguments.macro_model for path in sorted(glob.glob(pattern))]
    if not macro_files:
        raise CannotRun("no macro models")
    macros = set()
    for path in macro_files:
        with open(path) as handle:
            macros.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    # cells without pins (taps, fillers) get empty models
    extra = []
    for cell, pins in instances.values():
        if cell in kinds or cell in macros or cell in extra:
            continue
        if pins:
            raise CannotRun(f"no model for cell {cell}")
        extra.append(cell)
    empty = os.path.join(work, "empty_cells.v")
    with open(empty, "w") as handle:
        for cell in extra:
            handle.write(f"module {cell};\nendmodule\n")

    failures = []

    # the chain list against the netlist
    if sorted(chains) != list(range(arguments.chain_count)):
        failures.append(f"chain list numbers chains {sorted(chains)[:4]}..., expected 0 to {arguments.chain_count - 1}")
    listed = {}
    for chain, members in chains.items():
        for name, kind in members:
            if name in listed:
                failures.append(f"{name} is listed on chains {listed[name]} and {chain}")
            listed[name] = chain
            if name not in instances:
                failures.append(f"chain {chain}: {name} is not in the netlist")
            elif kinds.get(instances[name][0]) != ("flop" if kind == "flop" else "latch"):
                failures.append(f"chain {chain}: {name} is listed as a {kind}, but is a {instances[name][0]}")

    # registers off the chains
    off_chain = sorted(name for name, (cell, _) in instances.items()
                       if kinds.get(cell) in ("flop", "latch") and name not in listed)
    allowed = {pattern: 0 for pattern in arguments.allow_off_chain}
    unexpected = []
    for name in off_chain:
        pattern = next((pattern for pattern in allowed if fnmatch.fnmatchcase(name, pattern)), None)
        if pattern is None:
            unexpected.append(name)
        else:
            allowed[pattern] += 1
    registers = sum(1 for cell, _ in instances.values() if kinds.get(cell) in ("flop", "latch"))
    print(f"registers: {registers} in the netlist, {len(listed)} on chains, {len(off_chain)} off chains")
    for pattern, count in allowed.items():
        print(f"  allowed off chains: {count:5d}  {pattern}")
    if failures:
        return failures
    for name in unexpected:
        failures.append(f"off chains: {name} ({instances[name][0]})")

    # expected length and polarity from the chain list and the cells' outputs
    expected = {}
    for chain, members in sorted(chains.items()):
        flops = sum(1 for _, kind in members if kind == "flop")
        inversion = 0
        for name, kind in members:
            pins = instances[name][1]
            if "QN" in pins and "Q" not in pins:
                inversion ^= 1
            elif "Q" not in pins:
                failures.append(f"chain {chain}: {name} has neither Q nor QN connected")
        expected[chain] = (flops, inversion, len(members) - flops)
    if any(failure.startswith("chain ") for failure in failures):
        return failures

    longest = max(length for length, _, _ in expected.values())
    cycles = longest + arguments.compare_cycles
    generator = random.Random(arguments.seed)
    bits = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        width = (arguments.chain_count + 3) // 4
        for cycle in range(cycles):
            word = sum(bits[chain][cycle] << chain for chain in chains)
            handle.write(f"{word:0{width}x}\n")

    harness = os.path.join(work, "scan_shift_tb.sv")
    write_harness(harness, ports, cycles, arguments.chain_count)

    # compile and run
    objects = os.path.join(work, "obj")
    command = [*shlex.split(arguments.verilator), "--binary", "--timing", "-j", str(arguments.threads),
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", objects, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
               models, empty, *macro_files, os.path.abspath(arguments.netlist), harness]
    run(command, os.path.join(work, "compile.log"), work, arguments.timeout)
    samples_path = os.path.join(work, "samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    run([os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
        os.path.join(work, "run.log"), work, arguments.timeout)

    if not os.path.isfile(samples_path):
        raise CannotRun("the simulation wrote no samples")
    with open(samples_path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles + 1 or lines[-1] != "end":
        raise CannotRun(f"{samples_path}: {len(lines)} lines, expected {cycles + 1}")
    try:
        words = [int(line, 16) for line in lines[:-1]]
    except ValueError:
        raise CannotRun(f"{samples_path}: unparsed sample")

    # compare each chain
    print(f"{'chain':>5} {'flops':>5} {'lockups':>7} {'inverts':>7} {'compared':>8} {'errors':>6}  result")
    for chain, (length, inversion, lockups) in sorted(expected.items()):
        outputs = [(word >> chain) & 1 for word in words]
        compared = range(length - 1, cycles)
        errors = sum(1 for k in compared if outputs[k] != bits[chain][k - length + 1] ^ inversion)
        result = "pass"
        if errors:
            fit = fit_shift(outputs, bits[chain], cycles)
            if fit:
                result = f"FAIL: returns the pattern after {fit[0]} cycles, {'inverted' if fit[1] else 'true'}"
            else:
                result = "FAIL: the pattern does not return"
            failures.append(f"chain {chain}: {result[6:]} (expected {length} cycles, {'inverted' if inversion else 'true'})")
        print(f"{chain:5d} {length:5d} {lockups:7d} {'yes' if inversion else 'no':>7} {len(compared):8d} {errors:6d}  {result}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="dru")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-model", nargs="+", required=True)
    parser.add_argument("--allow-off-chain", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compare-cycles", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--max-printed", type=int, default=40)
    arguments = parser.parse_args()

    # 1 when the check fails, 2 when it could not run
    try:
        failures = check(arguments)
    except (CannotRun, OSError) as error:
        print(f"scan shift: CANNOT RUN: {error}")
        return 2
    for failure in failures[:arguments.max_printed]:
        print(f"scan shift: FAIL: {failure}")
    if len(failures) > arguments.max_printed:
        print(f"scan shift: FAIL: {len(failures) - arguments.max_printed} more faults not printed")
    if failures:
        print(f"scan shift: FAIL ({len(failures)} faults)")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
