#!/usr/bin/env python3
"""Miter of a unit and one of its mutants, for an unbounded proof of equivalence."""

import argparse
import copy
import fnmatch
import json
import pathlib
import re
import sys
import tomllib


def fail(message):
    print(f"miter: {message}", file=sys.stderr)
    sys.exit(1)


def port_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def width_of(cell, parameter):
    value = cell["parameters"][parameter]
    return int(value, 2) if isinstance(value, str) else int(value)


def net_bits(module, name):
    index = None
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if name not in module["netnames"] and match:
        name, index = match.group(1), int(match.group(2))
    if name not in module["netnames"]:
        fail(f"no net {name} in the unit")
    bits = module["netnames"][name]["bits"]
    return bits if index is None else [bits[index]]


def state_input(module, name):
    """The next-state bits of the register that holds net name."""
    bits = net_bits(module, name)
    for cell in module["cells"].values():
        if cell["type"] == "$anyinit" and cell["connections"]["Q"] == bits:
            return cell["connections"]["D"]
    fail(f"no register holds {name}")


def reaches(module, start, name):
    """Whether bits start reach the net name through logic, or the next state of its register."""
    targets = set(net_bits(module, name)) | set(state_input(module, name))
    readers = {}
    for cell in module["cells"].values():
        if cell["type"] == "$anyinit":
            continue
        outputs = [bit for pin, direction in cell["port_directions"].items() if direction == "output"
                   for bit in cell["connections"][pin]]
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    readers.setdefault(bit, []).extend(outputs)
    seen = set()
    frontier = [bit for bit in start if isinstance(bit, int)]
    while frontier:
        bit = frontier.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in targets:
            return True
        frontier += readers.get(bit, [])
    return False


def find_mutation(module, mutant):
    """The one cell that the mutant changes, and the bits of its pin."""
    candidates = []
    for name, cell in module["cells"].items():
        if cell["type"] != mutant["cell"]:
            continue
        if mutant["source"] not in cell.get("attributes", {}).get("src", ""):
            continue
        if "output" in mutant:
            output = net_bits(module, mutant["output"])
            if cell["connections"]["Y"] != output:
                continue
        if "state" in mutant and cell["connections"].get("Y") != state_input(module, mutant["state"]):
            continue
        if "feeds" in mutant and not reaches(module, cell["connections"].get("Y", []), mutant["feeds"]):
            continue
        if "pin" in mutant:
            pins = [mutant["pin"]]
        else:
            pins = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
        if "pin_net" in mutant:
            operand = net_bits(module, mutant["pin_net"])
            pins = [pin for pin in pins if cell["connections"][pin] == operand]
        for pin in pins:
            candidates.append((name, pin))

    if len(candidates) != 1:
        fail(f"mutant {mutant['number']}: {len(candidates)} cells match, not one: {candidates}")
    name, pin = candidates[0]
    bits = mutant.get("bits", list(range(len(module["cells"][name]["connections"][pin]))))
    return name, pin, bits


def macro_groups(module, unit):
    """Per macro: the bits of its chip enable, write enable, address and data."""
    groups = []
    for pattern in unit.get("macro_instances", []):
        prefixes = sorted({name.rsplit(".", 1)[0] for name in module["ports"]
                           if fnmatch.fnmatchcase(name.rsplit(".", 1)[0], pattern)})
        for prefix in prefixes:
            group = {role: (f"{prefix}.{role}", None) for role in ("ce", "we", "addr", "wdata")}
            group["name"] = prefix
            groups.append(group)
    for vector in unit.get("macro_vectors", []):
        for index in range(vector["count"]):
            group = {"name": f"{vector['wdata']}[{index}]"}
            for role in ("ce", "we", "addr", "wdata"):
                width = len(module["ports"][vector[role]]["bits"]) // vector["count"]
                group[role] = (vector[role], (index * width, width))
            groups.append(group)
    if not groups and (unit.get("macro_instances") or unit.get("macro_vectors")):
        fail("no macro pins found")
    return groups


def build_product(module, mutant, cell_name, pin, bits, probes, step):
    """Two copies of the unit, the second with the mutant's change."""
    ports = module["ports"]
    inputs = {name: port for name, port in ports.items() if port["direction"] == "input"}
    outputs = {name: port for name, port in ports.items() if port["direction"] == "output"}
    if any(port["direction"] not in ("input", "output") for port in ports.values()):
        fail("the unit has inout ports")
    names = list(ports) + [f"probe_{name}" for name in probes] + ["first", "next_state"]
    if len({port_name(name) for name in names}) != len(names):
        fail("two ports of the unit have the same name in the wrapper")

    for name, cell in module["cells"].items():
        if cell["type"] in ("$ff", "$dff", "$anyseq", "$anyconst", "$allseq", "$allconst") or \
           cell["type"].startswith("$mem") or not cell["type"].startswith("$"):
            fail(f"cell {name} of type {cell['type']} is not handled")

    # An input named in gate_inputs reaches the second copy through a port of
    # its own, so that the wrapper can give that copy other values.
    gate_inputs = list(mutant.get("gate_inputs", {}))
    for name in gate_inputs:
        if name not in inputs:
            fail(f"gate input {name} is not an input of the unit")
    shared = {bit for name, port in inputs.items() if name not in gate_inputs
              for bit in port["bits"] if isinstance(bit, int)}
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for cell in module["cells"].values() for connection in cell["connections"].values()
             for bit in connection if isinstance(bit, int)]
    offset = max(used) + 1
    next_bit = 2 * offset

    def new_bits(count):
        nonlocal next_bit
        allocated = list(range(next_bit, next_bit + count))
        next_bit += count
        return allocated

    # In a step check the second copy has no state of its own: it reads the
    # first copy's registers, so that only its next state can differ.
    if step:
        for name, cell in module["cells"].items():
            if cell["type"] == "$anyinit":
                shared.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    def mapped(signal, copy_index):
        return [bit if not isinstance(bit, int) or bit in shared else bit + copy_index * offset
                for bit in signal]

    product = {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}}
    first = new_bits(1)

    for name, port in inputs.items():
        product["ports"][port_name(name)] = {"direction": "input", "bits": port["bits"]}
    for name in gate_inputs:
        product["ports"][f"gate_in_{port_name(name)}"] = {"direction": "input",
                                                          "bits": mapped(inputs[name]["bits"], 1)}
    product["ports"]["first"] = {"direction": "input", "bits": first}
    for name, port in outputs.items():
        for copy_index, side in enumerate(("gold", "gate")):
            product["ports"][f"{side}_{port_name(name)}"] = {
                "direction": "output", "bits": mapped(port["bits"], copy_index)}
    for name in probes:
        for copy_index, side in enumerate(("gold", "gate")):
            product["ports"][f"{side}_probe_{port_name(name)}"] = {
                "direction": "output", "bits": mapped(net_bits(module, name), copy_index)}

    next_state = {"gold": [], "gate": []}
    for copy_index, side in enumerate(("gold", "gate")):
        for name, cell in module["cells"].items():
            cell = copy.deepcopy(cell)
            cell["connections"] = {pin_name: mapped(signal, copy_index)
                                   for pin_name, signal in cell["connections"].items()}
            if side == "gate" and name == cell_name and mutant.get("invert"):
                signal = cell["connections"][pin]
                inverted = new_bits(len(bits))
                product["cells"][f"gate.{name}.invert"] = {
                    "hide_name": 1, "type": "$not", "attributes": {},
                    "parameters": {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)},
                    "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": [signal[bit] for bit in bits], "Y": inverted}}
                for bit, new in zip(bits, inverted):
                    signal[bit] = new
            elif side == "gate" and name == cell_name:
                value = str(mutant["value"])
                signal = cell["connections"][pin]
                for bit in bits:
                    signal[bit] = value
            if cell["type"] == "$anyinit" and step:
                next_state[side] += cell["connections"]["D"]
                if side == "gate":
                    continue
            elif side == "gate" and cell["type"] == "$anyinit":
                # the copy starts in the design's own power-up state
                width = width_of(cell, "WIDTH")
                state = cell["connections"]["Q"]
                held = new_bits(width)
                cell["connections"]["Q"] = held
                product["cells"][f"gate.{name}.start"] = {
                    "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": width}, "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": held, "B": mapped(module["cells"][name]["connections"]["Q"], 0),
                                    "S": first, "Y": state}}
            product["cells"][f"{side}.{name}"] = cell
        for name, net in module["netnames"].items():
            if name in inputs:
                continue
            entry = copy.deepcopy(net)
            entry["bits"] = mapped(net["bits"], copy_index)
            product["netnames"][f"{side}.{name}"] = entry

    if step:
        for side in ("gold", "gate"):
            product["ports"][f"{side}_next_state"] = {"direction": "output", "bits": next_state[side]}

    for name, port in product["ports"].items():
        product["netnames"][name] = {"hide_name": 0, "bits": port["bits"], "attributes": {}}
    return product


def select(name, part):
    if part is None:
        return name
    low, width = part
    return f"{name}[{low + width - 1}:{low}]"


def expression(text, module, probes):
    """The text with each {net} as the first copy's probe or the unit's input."""
    inputs = [name for name, port in module["ports"].items() if port["direction"] == "input"]
    for name in dict.fromkeys(re.findall(r"\{([^{}]+)\}", text)):
        if name in inputs:
            prefix = "unit_"
        else:
            prefix = "gold_probe_"
            net_bits(module, name)
            if name not in probes:
                probes.append(name)
        text = text.replace("{" + name + "}", prefix + port_name(name))
    return " ".join(text.split())


def field_mask(mask):
    """The bits given by position in each field of a word."""
    value = 0
    for field in range(mask["fields"]):
        for bit in mask["bits"]:
            value |= 1 << (mask.get("offset", 0) + field * mask["field_width"] + bit)
    if value >> mask["width"]:
        fail(f"a mask of {mask['width']} bits holds no bit {value.bit_length() - 1}")
    return value


def wrapper_terms(mutant, module):
    """The mutant's wrapper logic, each expression with its nets as probes."""
    probes = []
    terms = {
        "lemma": expression(mutant["lemma"], module, probes) if "lemma" in mutant else "",
        "masks": {name: (mask["width"], field_mask(mask)) for name, mask in mutant.get("masks", {}).items()},
        "constants": mutant.get("constants", {}),
        "registers": {name: expression(value, module, probes)
                      for name, value in mutant.get("registers", {}).items()},
        "wires": {name: expression(value, module, probes) for name, value in mutant.get("wires", {}).items()},
        "gate_inputs": {name: expression(value, module, probes)
                        for name, value in mutant.get("gate_inputs", {}).items()},
        "wdata_free": {entry["macro"]: (entry["mask"], expression(entry["when"], module, probes))
                       for entry in mutant.get("wdata_free", [])},
        "unchecked": mutant.get("unchecked", []),
    }
    return terms, probes


def write_wrapper(path, module, unit, groups, drives, probes, terms, step):
    ports = module["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    for name in drives:
        if name not in inputs:
            fail(f"drive for {name}, which is not an input of the unit")

    def declaration(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    macro_ports = {group[role][0] for group in groups for role in ("ce", "we", "addr", "wdata")}
    lines = ["module miter_top ("]
    lines.append(",\n".join(f"  input {declaration(len(ports[name]['bits']))}{port_name(name)}"
                            for name in inputs))
    lines.append(");")
    lines.append("")
    lines.append("  reg checking = 1'b0;")
    lines.append("  wire first = !checking;")
    for name in inputs:
        lines.append(f"  wire {declaration(len(ports[name]['bits']))}unit_{port_name(name)};")
    for name in outputs:
        width = declaration(len(ports[name]["bits"]))
        lines.append(f"  wire {width}gold_{port_name(name)}, gate_{port_name(name)};")
    for name in probes:
        width = declaration(len(net_bits(module, name)))
        lines.append(f"  wire {width}gold_probe_{port_name(name)}, gate_probe_{port_name(name)};")
    if step:
        width = sum(width_of(cell, "WIDTH") for cell in module["cells"].values() if cell["type"] == "$anyinit")
        lines.append(f"  wire {declaration(width)}gold_next_state, gate_next_state;")
    for name, (width, value) in terms["masks"].items():
        lines.append(f"  localparam [{width - 1}:0] {name} = {width}'h{value:x};")
    for name, width in terms["constants"].items():
        lines.append(f"  (* anyconst *) reg {declaration(width)}{name};")
    for name in terms["registers"]:
        lines.append(f"  reg {name} = 1'b0;")
    for name, value in terms["wires"].items():
        lines.append(f"  wire {name} = {value};")
    for name, value in terms["gate_inputs"].items():
        lines.append(f"  wire {declaration(len(ports[name]['bits']))}gate_in_{port_name(name)} = {value};")
    lines.append("")
    lines.append("  // the first edge resets the unit, and the outputs are judged after it")
    lines.append(f"  always @(posedge {port_name(unit['clock'])}) checking <= 1'b1;")
    lines.append("")
    if terms["registers"]:
        lines.append(f"  always @(posedge {port_name(unit['clock'])}) begin")
        for name, value in terms["registers"].items():
            lines.append(f"    {name} <= {value};")
        lines.append("  end")
        lines.append("")
    lines.append("  // inputs as the design's environment drives them")
    for name in inputs:
        drive = drives.get(name)
        if drive is None:
            lines.append(f"  assign unit_{port_name(name)} = {port_name(name)};")
            continue
        for line in drive["reason"].strip().splitlines():
            lines.append(f"  // {line}")
        lines.append(f"  assign unit_{port_name(name)} = {drive['value']};")
    lines.append("")
    lines.append("  product product (")
    connections = [f"    .{port_name(name)}(unit_{port_name(name)})" for name in inputs]
    connections += [f"    .gate_in_{port_name(name)}(gate_in_{port_name(name)})" for name in terms["gate_inputs"]]
    connections.append("    .first(first)")
    names = [f"{port_name(name)}" for name in outputs] + [f"probe_{port_name(name)}" for name in probes]
    if step:
        names.append("next_state")
    for name in names:
        connections.append(f"    .gold_{name}(gold_{name})")
        connections.append(f"    .gate_{name}(gate_{name})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lemma = terms["lemma"]
    if lemma:
        lines.append("`ifdef LEMMA")
        lines.append(f"  always @* if (checking) assert ({lemma});")
        lines.append("`else")
        lines.append(f"  always @* if (checking) assume ({lemma});")
        lines.append("")
    lines.append("  always @* if (checking) begin")
    if step:
        lines.append("    assert (gold_next_state == gate_next_state);")
    for name in outputs:
        if name in macro_ports or name in terms["unchecked"]:
            continue
        lines.append(f"    assert (gold_{port_name(name)} == gate_{port_name(name)});")
    lines.append("")
    lines.append("    // a macro reads its address only with its chip enable, its data only with its write enable")
    for group in groups:
        ce = [select(f"{side}_{port_name(group['ce'][0])}", group["ce"][1]) for side in ("gold", "gate")]
        we = [select(f"{side}_{port_name(group['we'][0])}", group["we"][1]) for side in ("gold", "gate")]
        addr = [select(f"{side}_{port_name(group['addr'][0])}", group["addr"][1]) for side in ("gold", "gate")]
        wdata = [select(f"{side}_{port_name(group['wdata'][0])}", group["wdata"][1]) for side in ("gold", "gate")]
        lines.append(f"    assert ({ce[0]} == {ce[1]});")
        lines.append(f"    assert ({we[0]} == {we[1]});")
        lines.append(f"    assert (!{ce[0]} || {addr[0]} == {addr[1]});")
        if group["name"] in terms["wdata_free"]:
            mask, when = terms["wdata_free"][group["name"]]
            width = group["wdata"][1][1] if group["wdata"][1] else len(ports[group["wdata"][0]]["bits"])
            lines.append(f"    assert (!({ce[0]} && {we[0]}) || "
                         f"(({wdata[0]} ^ {wdata[1]}) & ~({mask} & {{{width}{{{when}}}}})) == {width}'d0);")
        else:
            lines.append(f"    assert (!({ce[0]} && {we[0]}) || {wdata[0]} == {wdata[1]});")
    lines.append("  end")
    if lemma:
        lines.append("`endif")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, action="append",
                        help="units and mutants; given more than once, the files are read together")
    parser.add_argument("--units", required=True, help="folder of the units' netlists, unit_NAME.json")
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    config = {"unit": {}, "mutant": []}
    for path in arguments.config:
        part = tomllib.loads(pathlib.Path(path).read_text())
        for name, unit in part.get("unit", {}).items():
            if name in config["unit"]:
                fail(f"unit {name} given twice")
            config["unit"][name] = unit
        config["mutant"] += part.get("mutant", [])
    mutants = {}
    for entry in config["mutant"]:
        if str(entry["number"]) in mutants:
            fail(f"mutant {entry['number']} given twice")
        mutants[str(entry["number"])] = entry
    if arguments.mutant not in mutants:
        fail(f"no mutant {arguments.mutant} in {', '.join(arguments.config)}")
    mutant = mutants[arguments.mutant]
    unit = config["unit"][mutant["unit"]]
    method = mutant.get("method", "miter")
    if method not in ("miter", "step", "property"):
        fail(f"mutant {mutant['number']}: no method {method}")

    netlist_path = pathlib.Path(arguments.units) / f"unit_{mutant['unit']}.json"
    if not netlist_path.exists():
        fail(f"no netlist {netlist_path} (make formal-units)")
    netlist = json.loads(netlist_path.read_text())
    if unit["module"] not in netlist["modules"]:
        fail(f"no module {unit['module']} in {netlist_path}")
    module = netlist["modules"][unit["module"]]

    print(f"mutant {mutant['number']}: {mutant.get('change', '')}")
    cell_name, pin, bits = None, None, []
    if "cell" in mutant:
        cell_name, pin, bits = find_mutation(module, mutant)
        cell = module["cells"][cell_name]
        change = "inverted" if mutant.get("invert") else f"set to {mutant['value']}"
        print(f"mutant {mutant['number']}: {cell['type']} {cell_name} at {cell['attributes'].get('src', '?')}, "
              f"pin {pin} bits {bits} of {len(cell['connections'][pin])} {change}")
    if method == "property" and "lemma" not in mutant:
        fail(f"mutant {mutant['number']}: a property needs a lemma")

    terms, probes = wrapper_terms(mutant, module)
    lemma = terms["lemma"]
    groups = macro_groups(module, unit)
    product = build_product(module, mutant, cell_name, pin, bits, probes, method == "step")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "product.json").write_text(json.dumps({"creator": "formal/miter.py",
                                                  "modules": {"product": product}}))

    drives = dict(unit.get("drive", {}))
    for name in mutant.get("free", []):
        drives.pop(name)
    write_wrapper(out / "miter_top.sv", module, unit, groups, drives, probes, terms, method == "step")

    # A broken input whose difference lies deeper than PDR reaches in the
    # time-out is searched to a depth. Such a search proves nothing, so its
    # task is named search and only mutant-proofs-bad takes it.
    search = mutant.get("search_depth")
    if search and (lemma or method != "miter"):
        fail(f"mutant {mutant['number']}: a search is made only on a miter without a lemma")
    tasks = ["search"] if search else ["lemma"] if method == "property" else ["lemma", "miter"] if lemma else ["miter"]
    engine = mutant.get("engine", unit.get("engine", "abc pdr"))
    if method == "property":
        engines = f"{mutant.get('lemma_engine', engine)}\n"
        reads = "read_verilog -formal -DLEMMA miter_top.sv\n"
    elif lemma:
        engines = f"lemma: {mutant.get('lemma_engine', 'abc pdr')}\nmiter: {engine}\n"
        reads = "lemma: read_verilog -formal -DLEMMA miter_top.sv\nmiter: read_verilog -formal miter_top.sv\n"
    else:
        engines = f"{engine}\n"
        reads = "read_verilog -formal miter_top.sv\n"
    (out / "tasks").write_text("".join(f"{task}\n" for task in tasks))
    if search:
        engines = f"{mutant.get('engine', 'abc bmc3')}\n"
    mode = f"mode bmc\ndepth {search}\n" if search else "mode prove\n"
    (out / "proof.sby").write_text(
        "[tasks]\n" + "".join(f"{task}\n" for task in tasks) + "\n"
        "[options]\n" + mode +
        f"timeout {arguments.timeout}\n"
        "\n"
        "[engines]\n" + engines + "\n"
        "[script]\n"
        "read_json product.json\n" + reads +
        "prep -top miter_top\n"
        "\n"
        "[files]\n"
        f"{(out / 'product.json').resolve()}\n"
        f"{(out / 'miter_top.sv').resolve()}\n")


if __name__ == "__main__":
    main()
