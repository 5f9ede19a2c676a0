#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict
from types import SimpleNamespace

TSV_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REPORT_FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
TOTAL_TOLERANCE = 0.005
HOLD_PREFIXES = ("hold",)
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "input", "output", "place", "load_slew",
                   "scan_in_buffer", "scan_out_buffer")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload)")

CLASS_ORDER = (
    ("macro", "fakeram macros (fixed estimate)"),
    ("flop", "flip-flops and latches"),
    ("clock_gate", "clock gates"),
    ("clock_buffer", "clock tree buffers"),
    ("clock_logic", "clock muxes"),
    ("combinational", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("physical", "physical cells"),
)


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# library views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items() if way == direction]

    @property
    def physical(self):
        return not self.pins

    @property
    def block(self):
        return self.kind is not None and self.kind.startswith("BLOCK")

    @property
    def clock_pins(self):
        return {pin for pin, (way, use) in self.pins.items() if use == "CLOCK"}

    @property
    def sequential(self):
        return not self.block and bool(self.clock_pins)

    @property
    def repeater(self):
        inputs = self.signal_pins("INPUT")
        outputs = self.signal_pins("OUTPUT")
        return (not self.block and not self.sequential and len(inputs) == 1
                and len(outputs) == 1 and len(self.pins) == 2)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = [words[1], None, "SIGNAL"]
                elif words[0] == "DIRECTION" and pin is not None:
                    pin[1] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin[2] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin[0]:
                    if pin[1] is None:
                        raise InputError(f"{path}:{number}: pin {pin[0]} of {master.name} has no direction")
                    if pin[2] not in ("POWER", "GROUND"):
                        master.pins[pin[0]] = (pin[1], pin[2])
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    if master.kind is None:
                        raise InputError(f"{path}:{number}: {master.name} has no CLASS")
                    master = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


# layout

class Layout:
    def __init__(self):
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_use = {}


def statements(lines, section, continues, path):
    statement = []
    start = None
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            if statement:
                raise InputError(f"{path}:{start}: {section} statement without ';'")
            return
        if not stripped:
            continue
        if not statement:
            if not stripped.startswith("- "):
                raise InputError(f"{path}:{number}: unparsed line in {section}: {stripped[:80]}")
            start = number
        elif not continues(stripped):
            raise InputError(f"{path}:{number}: unparsed line in {section}: {stripped[:80]}")
        statement.append(stripped)
        if stripped.endswith(";"):
            yield start, statement
            statement = []
    raise InputError(f"{path}: no END {section}")


def read_def(path):
    layout = Layout()
    seen = set()
    with open_text(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            declared = int(words[1])
            count = 0
            if section == "NETS":
                continuation = lambda text: text.startswith(("(", "+", "NEW"))
            else:
                continuation = lambda text: text.startswith("+")
            for start, statement in statements(lines, section, continuation, path):
                count += 1
                if section == "COMPONENTS":
                    read_component(layout, statement, path, start)
                elif section == "PINS":
                    read_port(layout, statement, path, start)
                else:
                    read_net(layout, statement, path, start)
            if count != declared:
                raise InputError(f"{path}: {section} declares {declared} and holds {count}")
            seen.add(section)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in seen:
            raise InputError(f"{path}: no {section} section")
    return layout


def read_component(layout, statement, path, start):
    words = " ".join(statement).split()
    if len(words) < 4 or words[-1] != ";" or (len(words) > 4 and words[3] != "+"):
        raise InputError(f"{path}:{start}: unparsed component: {statement[0][:80]}")
    name = unescape(words[1])
    if name in layout.components:
        raise InputError(f"{path}:{start}: component {name} twice")
    layout.components[name] = words[2]


def read_port(layout, statement, path, start):
    words = " ".join(statement).split()
    if len(words) < 3:
        raise InputError(f"{path}:{start}: unparsed pin: {statement[0][:80]}")
    direction = None
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION":
            direction = words[index + 1]
    if direction is None:
        raise InputError(f"{path}:{start}: pin {words[1]} has no DIRECTION")
    layout.ports[unescape(words[1])] = direction


def read_net(layout, statement, path, start):
    words = " ".join(statement).split()
    name = unescape(words[1])
    index = 2
    connections = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        group = words[index + 1:close]
        if len(group) < 2 or (len(group) > 2 and group[2] != "+"):
            raise InputError(f"{path}:{start}: net {name}: unparsed connection {' '.join(group)}")
        connections.append((unescape(group[0]), unescape(group[1])))
        index = close + 1
    if index >= len(words) or words[index] not in ("+", ";"):
        raise InputError(f"{path}:{start}: net {name}: unparsed text {' '.join(words[index:index + 4])}")
    use = "SIGNAL"
    for position in range(index, len(words) - 1):
        if words[position] == "+" and words[position + 1] == "USE":
            use = words[position + 2]
    if name in layout.nets:
        raise InputError(f"{path}:{start}: net {name} twice")
    layout.nets[name] = connections
    layout.net_use[name] = use


# power table and report

def read_instances(path, parts=None):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in TSV_COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)}")
        position = {column: header.index(column) for column in TSV_COLUMNS}
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: last line is cut off")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                values = [float(fields[position[column]]) for column in TSV_COLUMNS[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number in {line.strip()[:100]}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: number out of range in {line.strip()[:100]}")
            internal, switching, leakage, total = values
            # The parts are single-precision values, so their sum is held to 1e-5.
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-5 * total:
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
            name = fields[position["instance"]]
            if name in rows:
                raise InputError(f"{path}:{number}: instance {name} twice")
            rows[name] = (fields[position["cell"]], total * 1e3)
            if parts is not None:
                parts[name] = (internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        with open_text(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in REPORT_FIGURES}


# connectivity

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, master in layout.components.items():
            if master not in masters:
                raise InputError(f"master {master} of {name} is in no LEF file")
            self.masters[name] = masters[master]
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in layout.ports:
                        raise InputError(f"net {net} connects port {pin}, which PINS lacks")
                    if layout.ports[pin] == "OUTPUT":
                        self.sinks[net].append((instance, pin))
                    else:
                        self.add_driver(net, instance, pin)
                    continue
                master = self.masters.get(instance)
                if master is None:
                    raise InputError(f"net {net} connects {instance}, which COMPONENTS lacks")
                if pin not in master.pins:
                    raise InputError(f"net {net} connects pin {pin}, which {master.name} lacks")
                if master.pins[pin][0] == "OUTPUT":
                    self.add_driver(net, instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.sinks[net].append((instance, pin))

    def add_driver(self, net, instance, pin):
        if net in self.drivers:
            raise InputError(f"net {net} has two drivers, {self.drivers[net]} and {instance} {pin}")
        self.drivers[net] = (instance, pin)


def trace_clocks(netlist, ports, macro_clock_pins):
    for port in ports:
        if port not in netlist.layout.ports:
            raise InputError(f"clock port {port} is not in the DEF's PINS")
    roots = [net for net, connections in netlist.layout.nets.items()
             if any(instance == "PIN" and pin in ports for instance, pin in connections)]
    found = {pin for net in roots for instance, pin in netlist.layout.nets[net] if instance == "PIN"}
    for port in ports:
        if port not in found:
            raise InputError(f"clock port {port} drives no net")

    reaches = {}
    gates = set()
    sinks = Counter()

    def clock_sink(instance, pin):
        master = netlist.masters[instance]
        if master.block:
            return pin in macro_clock_pins
        return pin in master.clock_pins

    # Depth first with an explicit stack, because data logic behind a clock
    # port can be deep. A net still on the stack counts as unreached, which
    # ends a loop. Every output of a cell is judged before the net feeding it.
    for root in roots:
        if root in reaches:
            continue
        reaches[root] = False
        stack = [(root, iter(netlist.sinks[root]), [])]
        while stack:
            net, pending, waiting = stack[-1]
            step = next(pending, None)
            if step is None:
                stack.pop()
                reaches[net] = reaches[net] or any(reaches[output] for output in waiting)
                continue
            instance, pin = step
            if instance == "PIN":
                continue
            master = netlist.masters[instance]
            if clock_sink(instance, pin):
                sinks["macro" if master.block else "sequential"] += 1
                reaches[net] = True
                if not (master.sequential and master.name.startswith("ICG")):
                    continue
                gates.add(instance)
            elif master.block or master.sequential:
                continue
            for output in netlist.outputs[instance]:
                waiting.append(output)
                if output not in reaches:
                    reaches[output] = False
                    stack.append((output, iter(netlist.sinks[output]), []))
    network = set()
    for net, reached in reaches.items():
        driver = netlist.drivers.get(net)
        if reached and driver and driver[0] != "PIN":
            master = netlist.masters[driver[0]]
            if not master.sequential:
                network.add(driver[0])
    return network, gates, sinks


def follow_hold(netlist, buffer):
    endpoints = set()
    visited = {buffer}
    through_logic = False
    pending = list(netlist.outputs[buffer])
    while pending:
        net = pending.pop()
        for instance, pin in netlist.sinks[net]:
            if instance == "PIN":
                endpoints.add(("output port", pin))
                continue
            master = netlist.masters[instance]
            if master.block:
                endpoints.add(("macro input", re.sub(r"\[\d+\]$", "", pin)))
            elif master.sequential:
                endpoints.add(("flop", pin if pin in ("SI", "D") else "other"))
            elif instance not in visited:
                visited.add(instance)
                through_logic = through_logic or not master.repeater
                pending.extend(netlist.outputs[instance])
    if not endpoints:
        raise InputError(f"hold buffer {buffer}: chain ends nowhere, no flop, macro or port behind it")
    for kind in ("macro input", "flop", "output port"):
        details = sorted(detail for found, detail in endpoints if found == kind)
        if details:
            detail = details[0] if len(details) == 1 else "+".join(details)
            return kind, detail, through_logic


# classes

def has_prefix(name, prefixes):
    return any(re.match(rf"{prefix}_?\d", name) or name.startswith(prefix + "_") for prefix in prefixes)


def classify(netlist, clock_network):
    classes = {}
    for name, master in netlist.masters.items():
        if master.physical:
            kind = "physical"
        elif master.block:
            kind = "macro"
        elif master.sequential:
            kind = "clock_gate" if master.name.startswith("ICG") else "flop"
        elif name in clock_network:
            kind = "clock_buffer" if master.repeater else "clock_logic"
        elif master.repeater and has_prefix(name, HOLD_PREFIXES):
            kind = "hold"
        elif master.repeater and has_prefix(name, REPAIR_PREFIXES):
            kind = "repair"
        else:
            kind = "combinational"
        classes[name] = kind
    return classes


def module_of(name):
    parts = name.split(".")[:-1]
    while parts and not parts[-1].startswith("u_"):
        parts.pop()
    return ".".join(parts)


def bank_of(name, direct):
    module = module_of(name)
    parts = module.split(".")
    for length in range(1, len(parts)):
        prefix = ".".join(parts[:length])
        if prefix in direct:
            return prefix
    return module or "(top level)"


def table(title, header, rows, text_columns=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column < text_columns else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("| " + " | ".join(cells) + " |")
    return "\n".join(lines) + "\n"


def load_run(run, def_path, lef_paths, clock_ports, macro_clock_pins, parts=None):
    report = read_report(os.path.join(run, "report.json"))
    rows = read_instances(os.path.join(run, "power", "instances.tsv"), parts)
    masters = read_lef(lef_paths)
    layout = read_def(def_path)

    # the power table against the layout
    absent = sorted(set(rows) - set(layout.components))
    if absent:
        raise InputError(f"instances.tsv rows absent from the DEF: {len(absent)}, first {absent[0]}")
    unlisted = sorted(name for name in set(layout.components) - set(rows)
                      if not masters.get(layout.components[name], Master("")).physical)
    if unlisted:
        raise InputError(f"DEF cells with signal pins absent from instances.tsv: {len(unlisted)}, first {unlisted[0]}")
    for name, (cell, power) in rows.items():
        if cell != layout.components[name]:
            raise InputError(f"{name} is {cell} in instances.tsv and {layout.components[name]} in the DEF")

    netlist = Netlist(layout, masters)
    clock_network, clock_gates, clock_sinks = trace_clocks(netlist, clock_ports, macro_clock_pins)
    use_clock_drivers = {netlist.drivers[net][0] for net, use in layout.net_use.items()
                         if use == "CLOCK" and netlist.drivers.get(net, ("PIN",))[0] != "PIN"}
    classes = classify(netlist, clock_network | use_clock_drivers)
    return SimpleNamespace(report=report, rows=rows, netlist=netlist, classes=classes,
                           clock_network=clock_network, clock_gates=clock_gates, clock_sinks=clock_sinks,
                           use_clock_drivers=use_clock_drivers)


def class_sums(classes, rows, report):
    count = Counter(classes.values())
    power = defaultdict(float)
    listed_macro_power = 0.0
    physical_unlisted = 0
    for name, kind in classes.items():
        if name not in rows:
            physical_unlisted += 1
            continue
        if kind == "macro":
            listed_macro_power += rows[name][1]
        else:
            power[kind] += rows[name][1]
    # The macros' own power is the sign-off command's fixed estimate; it is
    # already in macro_power_mw together with what instances.tsv gives them.
    power["macro"] = report["macro_power_mw"]
    total = sum(power.values())
    deviation = abs(total - report["power_mw"]) / report["power_mw"]
    return count, power, listed_macro_power, physical_unlisted, total, deviation


def main():
    parser = argparse.ArgumentParser(description="sign-off power by cell class, and hold buffers by endpoint")
    parser.add_argument("run", help="sign-off run folder with report.json and power/instances.tsv")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-port", action="append", default=None)
    parser.add_argument("--macro-clock-pin", action="append", default=None)
    parser.add_argument("--json", dest="json_path")
    arguments = parser.parse_args()
    clock_ports = arguments.clock_port or ["clk", "pclk", "tck"]
    macro_clock_pins = set(arguments.macro_clock_pin or ["clk"])

    try:
        loaded = load_run(arguments.run, arguments.def_path, arguments.lef, clock_ports, macro_clock_pins)
    except InputError as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1
    report, rows, netlist, classes = loaded.report, loaded.rows, loaded.netlist, loaded.classes
    use_clock_drivers, clock_network, clock_gates = loaded.use_clock_drivers, loaded.clock_network, loaded.clock_gates
    clock_sinks = loaded.clock_sinks

    count, power, listed_macro_power, physical_unlisted, total, deviation = class_sums(classes, rows, report)

    output = []
    class_rows = [[label, f"{count[kind]:,}", f"{power[kind]:.2f}"] for kind, label in CLASS_ORDER]
    class_rows.append(["total", f"{sum(count.values()):,}", f"{total:.2f}"])
    output.append(table(f"power by class, {arguments.run}", ["class", "cells", "power (mW)"], class_rows))
    macro_note = (f"The macro row is report.json's macro_power_mw ({report['macro_power_mw']:.3f} mW). It holds "
                  f"the sign-off command's fixed estimate ({report['macro_power_mw'] - listed_macro_power:.3f} mW) "
                  f"and the {listed_macro_power:.3f} mW that instances.tsv gives the macros, which are not added "
                  f"again. The total differs by {deviation * 100:.3f} % from report.json's power_mw "
                  f"({report['power_mw']:.3f} mW). Physical cells absent from instances.tsv: {physical_unlisted:,}.")
    output.append(textwrap.fill(macro_note, 88) + "\n")

    clock_total = power["clock_buffer"] + power["clock_gate"] + power["clock_logic"]
    combinational_total = power["combinational"] + power["hold"] + power["repair"] + power["physical"]
    compare_rows = [
        ["clock_power_mw", "clock tree buffers, clock gates, clock muxes", f"{clock_total:.3f}",
         f"{report['clock_power_mw']:.3f}", f"{clock_total - report['clock_power_mw']:+.3f}"],
        ["sequential_power_mw", "flip-flops and latches", f"{power['flop']:.3f}",
         f"{report['sequential_power_mw']:.3f}", f"{power['flop'] - report['sequential_power_mw']:+.3f}"],
        ["combinational_power_mw", "combinational, hold, repair, physical", f"{combinational_total:.3f}",
         f"{report['combinational_power_mw']:.3f}", f"{combinational_total - report['combinational_power_mw']:+.3f}"],
    ]
    output.append(table("classes against report.json", ["figure", "classes", "here (mW)", "report (mW)", "difference"],
                        compare_rows, text_columns=2))

    # clock network cross-check
    named = {name for name in classes if CLOCK_NAMES.match(name)}
    clock_cells = {name for name, kind in classes.items() if kind in ("clock_buffer", "clock_logic")}
    check_rows = [
        ["clock tree cells, traced or on USE CLOCK nets", f"{len(clock_cells):,}"],
        ["named clkbuf_* or clkload*", f"{len(named):,}"],
        ["named but not traced", f"{len(named - clock_cells):,}"],
        ["traced but not so named", f"{len(clock_cells - named):,}"],
        ["drivers of USE CLOCK nets", f"{len(use_clock_drivers):,}"],
        ["USE CLOCK drivers not traced", f"{len(use_clock_drivers - clock_network - clock_gates):,}"],
        ["clock pins of flops, latches, gates reached", f"{clock_sinks['sequential']:,}"],
        ["macro clock pins reached", f"{clock_sinks['macro']:,}"],
    ]
    output.append(table("clock network", ["item", "count"], check_rows))
    output.append(textwrap.fill("traced but not so named: " + (", ".join(
        f"{name} ({netlist.masters[name].name})" for name in sorted(clock_cells - named)) or "none"), 88) + "\n")
    if named - clock_cells:
        output.append("named but not traced: " + ", ".join(sorted(named - clock_cells)) + "\n")

    # inserted buffers by prefix
    labels = dict(CLASS_ORDER)
    prefix_count = Counter()
    prefix_power = defaultdict(float)
    for name, kind in classes.items():
        if kind in ("hold", "repair"):
            prefix = re.match(r"[a-z_]*[a-z]", name).group(0)
            prefix_count[(kind, prefix)] += 1
            prefix_power[(kind, prefix)] += rows[name][1]
    prefix_rows = [[f"{prefix}*", labels[kind], f"{prefix_count[(kind, prefix)]:,}",
                    f"{prefix_power[(kind, prefix)]:.3f}"] for kind, prefix in sorted(prefix_count)]
    output.append(table("inserted buffers by name", ["name", "class", "cells", "power (mW)"], prefix_rows,
                        text_columns=2))

    # flops by bank
    flops = [name for name, kind in classes.items() if kind == "flop"]
    # Flops group by the outermost module that holds flops of its own, so
    # that wrappers (u_front, u_back) split and generate scopes fold in.
    direct = {module_of(name) for name in flops}
    bank_count = Counter()
    bank_power = defaultdict(float)
    for name in flops:
        bank = bank_of(name, direct)
        bank_count[bank] += 1
        bank_power[bank] += rows[name][1]
    banks = sorted(bank_count, key=lambda bank: -bank_power[bank])
    bank_rows = [[bank, f"{bank_count[bank]:,}", f"{bank_power[bank]:.3f}",
                  f"{100 * bank_power[bank] / power['flop']:.1f}"] for bank in banks]
    bank_rows.append(["total", f"{len(flops):,}", f"{power['flop']:.3f}", "100.0"])
    output.append(table("flip-flops and latches by module", ["module", "cells", "power (mW)", "share (%)"], bank_rows))

    # hold buffers by endpoint
    holds = sorted(name for name in classes if has_prefix(name, HOLD_PREFIXES) and netlist.masters[name].repeater)
    endpoint_count = Counter()
    endpoint_logic = Counter()
    endpoint_power = defaultdict(float)
    try:
        for name in holds:
            kind, detail, through_logic = follow_hold(netlist, name)
            endpoint_count[(kind, detail)] += 1
            endpoint_logic[(kind, detail)] += through_logic
            endpoint_power[(kind, detail)] += rows[name][1]
    except InputError as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1
    endpoint_rows = []
    for kind in sorted({kind for kind, detail in endpoint_count}, key=lambda kind: kind != "macro input"):
        keys = sorted(key for key in endpoint_count if key[0] == kind)
        endpoint_rows.append([kind, "all", f"{sum(endpoint_count[key] for key in keys):,}",
                              f"{sum(endpoint_logic[key] for key in keys):,}",
                              f"{sum(endpoint_power[key] for key in keys):.3f}"])
        endpoint_rows += [["", key[1], f"{endpoint_count[key]:,}", f"{endpoint_logic[key]:,}",
                           f"{endpoint_power[key]:.3f}"] for key in keys]
    endpoint_rows.append(["total", "", f"{len(holds):,}", f"{sum(endpoint_logic.values()):,}",
                          f"{sum(endpoint_power.values()):.3f}"])
    output.append(table("hold buffers by endpoint", ["endpoint", "pin", "buffers", "through logic", "power (mW)"],
                        endpoint_rows, text_columns=2))
    output.append(textwrap.fill(
        "A buffer is followed through buffers and logic gates to the flop, macro and port pins behind it. "
        "It counts as a macro input when any of them is one. Through logic counts the buffers with a gate "
        "other than a buffer or inverter on the way.", 88) + "\n")

    print("\n".join(output), end="")

    if arguments.json_path:
        result = {
            "run": arguments.run,
            "def": arguments.def_path,
            "classes": {kind: {"label": label, "cells": count[kind], "power_mw": power[kind]}
                        for kind, label in CLASS_ORDER},
            "total_mw": total,
            "report": report,
            "total_deviation": deviation,
            "macro_listed_mw": listed_macro_power,
            "physical_unlisted": physical_unlisted,
            "clock": {"traced": len(clock_cells), "named": len(named), "named_not_traced": len(named - clock_cells),
                      "traced_not_named": sorted(clock_cells - named), "sinks": dict(clock_sinks)},
            "inserted": [{"prefix": prefix, "class": kind, "cells": prefix_count[(kind, prefix)],
                          "power_mw": prefix_power[(kind, prefix)]} for kind, prefix in sorted(prefix_count)],
            "banks": [{"module": bank, "cells": bank_count[bank], "power_mw": bank_power[bank]} for bank in banks],
            "hold_endpoints": [{"endpoint": kind, "pin": detail, "buffers": endpoint_count[(kind, detail)],
                                "through_logic": endpoint_logic[(kind, detail)],
                                "power_mw": endpoint_power[(kind, detail)]} for kind, detail in sorted(endpoint_count)],
        }
        with open(arguments.json_path, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")

    if deviation > TOTAL_TOLERANCE:
        print(f"power_classes: total {total:.3f} mW differs from report.json power_mw {report['power_mw']:.3f} mW "
              f"by {deviation * 100:.2f} % (at most {TOTAL_TOLERANCE * 100:.1f} %)", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
