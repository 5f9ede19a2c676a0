#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as kdb

INFINITE = 1e29
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LATCH = re.compile(r"^D[HL]Lx")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_PASS = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
PORT_GROUPS = [
    ("stream", re.compile(r"^(in|out)_")),
    ("APB", re.compile(r"^p")),
    ("reset", re.compile(r"^(rst_n|trst_n)$")),
    ("scan", re.compile(r"^scan_(in|out)")),
    ("TAP", re.compile(r"^(tdi|tms|tdo)$")),
    ("test", re.compile(r"^(test_mode|scan_en)$")),
]
FIGURES = ["setup rise", "setup fall", "hold rise", "hold fall"]
HELPER_USE = re.compile(r"^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|::env|SIGNOFF_")
# the test procedure's port values; capture times scan_en as an input
SCAN_PROCEDURE = {"shift": {"test_mode": "1", "scan_en": "1"}, "capture": {"test_mode": "1", "scan_en": "0"}}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_rows(path, session=False):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if session:
        if rows[-1:] != [["end"]]:
            raise CheckError(f"the session that wrote {path} did not finish")
        rows.pop()
    return rows


def sessions(arguments, kind):
    return {corner: read_rows(os.path.join(arguments.readback, f"{kind}_{corner}.tsv"), True)
            for corner in arguments.corners}


def read_gds(arguments, layout):
    gds = kdb.Layout()
    gds.read(os.path.join(arguments.views, "dru.gds"))
    tops = gds.top_cells()
    if not tops:
        raise CheckError("the GDS has no top cell")
    scale = 1.0 / layout["dbu"] / gds.dbu
    x0, y0, x1, y1 = layout["die"]
    die = kdb.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))
    return {"layout": gds, "tops": tops, "die": die, "scale": scale}


def number(text):
    value = float(text)
    return INFINITE if abs(value) >= INFINITE else value


def read_def(path):
    layout = {"pins": {}, "masters": collections.Counter()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    x0, y0, x1, y1 = (int(value) for value in words if re.fullmatch(r"-?\d+", value))
                    layout["die"] = (x0, y0, x1, y1)
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                layout["masters"][statement[2]] += 1
            else:
                read_def_pin(statement, layout["pins"])
            statement = []
    for key in ("dbu", "die"):
        if key not in layout:
            raise CheckError(f"{path} has no {key}")
    return layout


def read_def_pin(words, pins):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = [[]]
    placements = [None]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            if ports[-1] or placements[-1]:
                ports.append([])
                placements.append(None)
        elif word == "LAYER":
            numbers = []
            at = index + 2
            while len(numbers) < 4:
                if re.fullmatch(r"-?\d+", words[at]):
                    numbers.append(int(words[at]))
                at += 1
            ports[-1].append((words[index + 1], numbers))
            index = at - 1
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient != "N":
                raise CheckError(f"pin {name} is placed {orient}, and only N is read")
            placements[-1] = (x, y)
        index += 1
    for shapes, placement in zip(ports, placements):
        if placement is None:
            raise CheckError(f"pin {name} has a port without a placement")
        x, y = placement
        for layer, (x0, y0, x1, y1) in shapes:
            pin["shapes"].add((layer, min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y))
    pins[name] = pin


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise CheckError(f"{path} has no layer map")
    return layers


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[(),.;\[\]:{}]|\d+", text)
    ports = set()
    instances = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] in ("input", "output", "inout"):
            words = statement[1:]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports.add(f"{plain(word)}[{bit}]")
                else:
                    ports.add(plain(word))
        elif len(statement) > 3 and statement[2] == "(" and statement[0] not in ("module", "wire", "assign"):
            master, name = statement[0], plain(statement[1])
            pins = {}
            body = statement[3:]
            at = 0
            while at < len(body):
                if body[at] == "." and at + 2 < len(body) and body[at + 2] == "(":
                    pin = body[at + 1]
                    close = body.index(")", at + 3)
                    pins[pin] = plain("".join(body[at + 3:close])) or None
                    at = close
                at += 1
            instances[name] = (master, pins)
        statement = []
    nets = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net:
                nets[net].append((name, pin))
    return {"ports": ports, "instances": instances, "nets": nets}


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures.append(name)

    def note(self, text):
        self.lines.append(f"NOTE {text}")

    def table(self, line):
        self.lines.append(f"  {line}")


def abstract_checks(report, arguments, layout, netlist, drawing):
    rows = read_rows(os.path.join(arguments.readback, "lef.tsv"), True)
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    sizes = [row for row in rows if row[0] == "size"]
    if len(sizes) != 1:
        raise CheckError("the abstract read back has no size")
    width, height = (round(float(value) * dbu) for value in sizes[0][1:3])
    report.check("lef size", (width, height) == (x1 - x0, y1 - y0),
                 f"{width / dbu} x {height / dbu} um, die {(x1 - x0) / dbu} x {(y1 - y0) / dbu} um")

    lef_pins = collections.defaultdict(lambda: {"use": None, "direction": None, "shapes": set()})
    obstructions = collections.defaultdict(list)
    for row in rows:
        if row[0] == "pin":
            name, use, direction, layer = row[1:5]
            box = tuple(int(value) for value in row[5:9])
            lef_pins[name]["use"] = use
            lef_pins[name]["direction"] = direction
            lef_pins[name]["shapes"].add((layer, box[0] + x0, box[1] + y0, box[2] + x0, box[3] + y0))
        elif row[0] == "obs":
            obstructions[row[1]].append(tuple(int(value) for value in row[2:6]))
    def_pins = layout["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    moved = sorted(name for name in set(def_pins) & set(lef_pins) if def_pins[name]["shapes"] != lef_pins[name]["shapes"])
    kinds = sorted(name for name in set(def_pins) & set(lef_pins)
                   if def_pins[name]["use"] != lef_pins[name]["use"] or def_pins[name]["direction"] != lef_pins[name]["direction"])
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    report.check("lef pins", not (missing or extra or moved or kinds),
                 f"{len(def_pins)} pins with {shapes} shapes in the DEF; missing {missing[:5]}, extra {extra[:5]}, "
                 f"shapes differ {moved[:5]}, use or direction differ {kinds[:5]}")
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = sorted({shape[0] for pin in supplies.values() for shape in pin["shapes"]})
    straps = ", ".join(f"{name} {pin['use']} {len(pin['shapes'])} straps" for name, pin in sorted(supplies.items()))
    report.check("lef supply pins", {pin["use"] for pin in supplies.values()} == {"POWER", "GROUND"},
                 f"{straps} on {', '.join(supply_layers)}")

    # obstructions and pins of each metal layer against the drawn layout
    gds, top, die, scale = drawing["layout"], drawing["tops"][0], drawing["die"], drawing["scale"]
    layer_map = read_layer_map(arguments.layer_map)
    metals = sorted((name for name in layer_map if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    for metal in metals:
        indexes = [gds.find_layer(*layer_map[purpose]) for purpose in (metal, metal + ".PIN") if purpose in layer_map]
        indexes = [index for index in indexes if index is not None]
        extent = kdb.Box()
        for index in indexes:
            extent += top.bbox_per_layer(index)
        obstructed = kdb.Region()
        for box in obstructions.get(metal, []):
            obstructed.insert(kdb.Box(*(round(value * scale) for value in box)))
        covered = obstructed.dup()
        for pin in lef_pins.values():
            for layer, *box in pin["shapes"]:
                if layer == metal:
                    covered.insert(kdb.Box(*(round(value * scale) for value in box)))
        covered.merge()
        if extent.empty():
            report.check(f"lef {metal}", covered.is_empty(), "nothing drawn, nothing in the abstract" if covered.is_empty()
                         else f"nothing drawn, but {covered.area() * gds.dbu ** 2:.1f} um2 in the abstract")
        elif (kdb.Region(die) - obstructed).is_empty():
            report.check(f"lef {metal}", die.contains(extent.p1) and die.contains(extent.p2),
                         f"obstructed over the whole die, drawn within {extent.to_dtype(gds.dbu)}")
        else:
            drawn = kdb.Region()
            for index in indexes:
                drawn.insert(top.begin_shapes_rec(index))
            difference = drawn.merged() ^ covered
            report.check(f"lef {metal}", difference.is_empty(),
                         f"{len(obstructions.get(metal, []))} obstructions and the pins against the drawn shapes, "
                         f"{difference.area() * gds.dbu ** 2:.3f} um2 differ")


def layout_checks(report, arguments, layout, netlist, drawing):
    gds, top, die = drawing["layout"], drawing["tops"][0], drawing["die"]
    tops = [cell.name for cell in drawing["tops"]]
    report.check("gds top cell", tops == ["dru"], f"top cells {tops}")
    outline = gds.find_layer(*read_layer_map(arguments.layer_map)["DIEAREA"])
    drawn_die = top.bbox_per_layer(outline) if outline is not None else kdb.Box()
    report.check("gds outline", drawn_die == die and die.contains(top.bbox().p1) and die.contains(top.bbox().p2),
                 f"die area {drawn_die.to_dtype(gds.dbu)}, layout within {top.bbox().to_dtype(gds.dbu)}")
    placed = collections.Counter(gds.cell(instance.cell_index).name for instance in top.each_inst())
    differ = sorted(master for master in layout["masters"] if placed.get(master, 0) != layout["masters"][master])
    report.check("gds cells", not differ,
                 f"{sum(layout['masters'].values())} components of {len(layout['masters'])} masters in the DEF, "
                 f"placed counts differ for {differ[:5]}")

    masters = collections.Counter(master for master, pins in netlist["instances"].values())
    physical = sorted(master for master in layout["masters"] if master not in masters)
    differ = sorted(master for master in masters if masters[master] != layout["masters"].get(master, 0))
    unexpected = [master for master in physical if not PHYSICAL_ONLY.match(master)]
    report.check("netlist cells", not differ and not unexpected,
                 f"{sum(masters.values())} instances, as in the DEF but for {len(physical)} physical-only masters; "
                 f"counts differ for {differ[:5]}, missing logic masters {unexpected[:5]}")
    for corner, rows in sessions(arguments, "flat").items():
        cells = [int(row[1]) for row in rows if row[0] == "cells"]
        report.check(f"netlist read {corner}", cells == [sum(masters.values())],
                     f"{cells} instances linked, {sum(masters.values())} in the file")


def parasitics_checks(report, arguments, layout, netlist, drawing):
    for corner, rows in sessions(arguments, "flat").items():
        counts = {row[1]: int(row[2]) for row in rows if row[0] == "annotation"}
        drivers = [(row[1], row[2]) for row in rows if row[0] == "driver"]
        if set(counts) != {"unannotated", "partially unannotated"}:
            raise CheckError(f"the {corner} flat session reported no parasitic annotation")
        dangling = []
        for kind, pin in drivers:
            name, _, terminal = pin.rpartition("/")
            instance = netlist["instances"].get(plain(name))
            net = instance[1].get(terminal) if instance else None
            loads = netlist["nets"][net] if net else []
            if kind == "unannotated" and (net is None or (len(loads) == 1 and net not in netlist["ports"])):
                dangling.append(pin)
        passed = counts["partially unannotated"] == 0 and len(dangling) == counts["unannotated"] == len(drivers)
        report.check(f"spef {corner}", passed,
                     f"{counts['unannotated']} drivers without parasitics, {len(dangling)} of them driving no load; "
                     f"{counts['partially unannotated']} partly annotated")


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if pattern.search(name):
            return group
    return "other"


def timing_checks(report, arguments, layout, netlist, drawing):
    flat_rows = sessions(arguments, "flat")
    model_rows = sessions(arguments, "model")
    resets = {row[1] for rows in flat_rows.values() for row in rows if row[0] == "reset"}
    report.table(f"{'corner':8}{'group':8}{'ports':>5}{'figures':>8}{'worst |model - flat| ps':>26}  at")
    for corner in arguments.corners:
        flat = {(row[0], row[1]): row for row in flat_rows[corner] if row[0] in ("port", "reset")}
        model = {(row[0], row[1]): row for row in model_rows[corner] if row[0] in ("port", "reset")}
        if set(flat) != set(model) or not flat:
            raise CheckError(f"{corner}: the flat and model sessions list different ports: "
                             f"{sorted(set(flat) ^ set(model))[:5]}")
        worst = collections.defaultdict(lambda: (0.0, "-", 0, set()))
        misses = []
        untimed = []
        for (kind, name), row in sorted(flat.items()):
            if name in resets and kind == "port":
                continue
            group = "reset" if name in resets else port_group(name)
            difference, where, compared, ports = worst[group]
            ports.add(name)
            for index, figure in enumerate(FIGURES):
                flat_value = number(row[3 + index])
                model_value = number(model[(kind, name)][3 + index])
                if flat_value == model_value == INFINITE:
                    continue
                if kind == "reset" and figure.startswith("hold") and model_value == INFINITE:
                    untimed.append(f"{name} {figure}")
                    continue
                compared += 1
                gap = abs(model_value - flat_value) if INFINITE not in (flat_value, model_value) else INFINITE
                if gap > arguments.tolerance_ps:
                    misses.append(f"{name} {figure} flat {row[3 + index]} model {model[(kind, name)][3 + index]}")
                if gap >= difference:
                    difference, where = gap, f"{name} {figure}"
            worst[group] = (difference, where, compared, ports)
        for group, (difference, where, compared, ports) in sorted(worst.items()):
            report.table(f"{corner:8}{group:8}{len(ports):>5}{compared:>8}{difference:>26.2f}  {where}")
        compared = sum(item[2] for item in worst.values())
        report.check(f"liberty {corner}", compared > 0 and not misses,
                     f"{compared} port slacks within {arguments.tolerance_ps} ps "
                     f"of flat timing; over it: {misses[:8]}")
        if untimed:
            report.note(f"{corner}: no removal arc in the model for {', '.join(untimed)}, "
                        "as the constraints leave reset removal untimed")


def handoff_text_faults(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    return [f"line {number}: {line.strip()}" for number, line in enumerate(lines, 1)
            if HELPER_USE.search(line.split("#")[0])]


def constraints_checks(report, arguments, layout, netlist, drawing):
    faults = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"dru_{mode}_{corner}.sdc"
            path = os.path.join(arguments.views, name)
            if not os.path.exists(path):
                faults.append(f"{name} is missing")
            else:
                faults.extend(f"{name} {fault}" for fault in handoff_text_faults(path))
    report.check("sdc files", not faults,
                 f"{len(arguments.modes) * len(arguments.corners)} files, one a mode and corner: "
                 f"{faults[:4] if faults else 'none sources a file, names the sign-off helper or reads the environment'}")

    for mode in arguments.modes:
        clocks = {}
        budgets = {}
        differ = []
        try:
            for corner in arguments.corners:
                rows = read_rows(os.path.join(arguments.readback, f"sdc_{mode}_{corner}.tsv"), True)
                clocks[corner] = sorted(f"{row[2]} {float(row[3]):g} ps" for row in rows if row[0] == "clock")
                read_rows(os.path.join(arguments.readback, f"reference_{mode}_{corner}.tsv"), True)
                handoff = written_sdc(os.path.join(arguments.readback, f"sdc_{mode}_{corner}.tsv.sdc"))
                reference = written_sdc(os.path.join(arguments.readback, f"reference_{mode}_{corner}.tsv.sdc"))
                if handoff != reference:
                    differ.extend(f"{corner}: {line}" for line in sorted(set(handoff) ^ set(reference))[:4])
                    differ.append(f"{corner}: {len(handoff)} commands against {len(reference)}")
                budgets[corner] = port_budgets(handoff)
        except CheckError as error:
            report.check(f"sdc {mode}", False, str(error))
            continue
        values = list(clocks.values())
        summary = "; ".join(f"{corner} {count} port delays, {referenced} from a reference pin"
                            for corner, (count, referenced) in budgets.items())
        report.check(f"sdc {mode}", values[0] and all(value == values[0] for value in values) and not differ,
                     f"read on the netlist and parasitics at {', '.join(clocks)}: {', '.join(values[0])}; "
                     f"{summary}; against the constraints read with the helper: "
                     f"{'the same' if not differ else 'different ' + str(differ[:6])}")


def written_sdc(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.split("\n") if line.strip() and not line.startswith("#")]


def port_budgets(lines):
    delays = [line for line in lines if re.match(r"set_(input|output)_delay\s", line)]
    return len(delays), sum("-reference_pin" in line for line in delays)


def read_listing(path):
    listing = {"modes": {}, "clocks": {}, "chains": {}, "segments": collections.defaultdict(list),
               "cells": collections.defaultdict(list)}
    for row in read_rows(path):
        if row[0] == "mode":
            listing["modes"][row[1]] = dict(zip(row[2::2], row[3::2]))
        elif row[0] == "clock":
            listing["clocks"][row[1]] = (row[2], float(row[3]))
        elif row[0] == "chain":
            listing["chains"][int(row[1])] = {"in": row[2], "out": row[3], "flops": int(row[4]),
                                              "lockups": int(row[5]), "parity": int(row[6])}
        elif row[0] == "segment":
            listing["segments"][int(row[1])].append((int(row[3]), int(row[4]), int(row[5]), row[6], row[7]))
        elif row[0] == "cell":
            listing["cells"][int(row[1])].append({"position": int(row[2]), "name": plain(row[3]), "kind": row[4],
                                                  "in": row[5], "out": row[6], "tree": row[7], "parity": int(row[8])})
        else:
            raise CheckError(f"{path}: unknown record {row[0]}")
    return listing


def read_scan_def(path):
    chains = {}
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    body = re.search(r"SCANCHAINS\s+(\d+)\s*;(.*?)END\s+SCANCHAINS", text, re.S)
    if not body:
        raise CheckError(f"{path} has no SCANCHAINS section")
    for statement in body.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unexpected {' '.join(words[:3])}")
        chain = {"cells": []}
        at = 2
        while at < len(words):
            if words[at:at + 3] in (["+", "START", "PIN"], ["+", "STOP", "PIN"]):
                chain[words[at + 1].lower()] = words[at + 3]
                at += 4
            elif words[at:at + 2] == ["+", "ORDERED"]:
                at += 2
                while at < len(words) and words[at] != "+":
                    name = plain(words[at])
                    match = re.match(r"\(\s*IN\s+(\S+)\s*\)\s*\(\s*OUT\s+(\S+)\s*\)", " ".join(words[at + 1:at + 9]))
                    if not match:
                        raise CheckError(f"{path}: {name} lacks its scan pins")
                    chain["cells"].append((name, match.group(1), match.group(2)))
                    at += 9
            else:
                raise CheckError(f"{path}: unexpected {' '.join(words[at:at + 3])} in {words[1]}")
        chains[words[1]] = chain
    if len(chains) != int(body.group(1)):
        raise CheckError(f"{path} announces {body.group(1)} chains and holds {len(chains)}")
    return chains


def read_flow_chains(path):
    rows = read_rows(path)
    header = rows[0]
    chains = collections.defaultdict(list)
    for row in rows[1:]:
        fields = dict(zip(header, row))
        chains[int(fields["chain"])].append((int(fields["position"]), plain(fields["instance"]), fields["kind"],
                                             fields["domain"]))
    return {chain: [entry[1:] for entry in sorted(members)] for chain, members in chains.items()}


def trace_chain(netlist, port, end):
    instances, nets = netlist["instances"], netlist["nets"]
    net, parity, cells = port, 0, []
    while True:
        found = []
        waiting = [(net, 0)]
        while waiting:
            net, step = waiting.pop()
            if net == end:
                found.append(("port", end, step))
            for name, pin in nets.get(net, []):
                master, pins = instances[name]
                if pin == "SI":
                    found.append(("flop", name, step))
                elif pin == "D" and LATCH.match(master):
                    found.append(("lockup", name, step))
                elif pin == "A" and PASS_THROUGH.match(master):
                    waiting.append((pins.get("Y"), step))
                elif pin == "A" and INVERTER.match(master):
                    waiting.append((pins.get("Y"), 1 - step))
        if len(found) != 1:
            raise CheckError(f"netlist trace from {port}: {len(found)} scan loads after {len(cells)} cells")
        kind, name, step = found[0]
        parity ^= step
        if kind == "port":
            return cells, parity
        output = "QN" if kind == "flop" and "QN" in instances[name][1] else "Q"
        cells.append((name, kind, "SI" if kind == "flop" else "D", output, parity))
        net = instances[name][1].get(output)
        if output == "QN":
            parity ^= 1


def clock_drivers(netlist):
    drivers = {}
    for instance, (master, pins) in netlist["instances"].items():
        for pin in ("Y", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin]] = instance
    return drivers


def clock_tree(netlist, drivers, name):
    instances = netlist["instances"]
    net = instances[name][1].get("CLK")
    for _ in range(64):
        if net is None:
            return "none"
        if net in netlist["ports"]:
            return net
        driver = drivers.get(net)
        if driver is None:
            return "none"
        master, pins = instances[driver]
        if not CLOCK_PASS.match(master):
            return driver
        net = pins.get("CLK" if master.startswith("ICG") else "A")
    return "none"


def sdc_settings(path):
    with open(path) as handle:
        text = handle.read()
    pins = dict((name, value) for value, name in re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]",
                                                             text, re.M))
    period = re.search(r"^\s*set\s+clk_period\s+(\d+)", text, re.M)
    return pins, float(period.group(1)) if period else None


def scan_checks(report, arguments, layout, netlist, drawing):
    listing = read_listing(os.path.join(arguments.views, "dru_scan.txt"))
    scan_def = read_scan_def(os.path.join(arguments.views, "dru_scan.def"))
    flow = read_flow_chains(arguments.chains)
    ports = sorted((name for name in layout["pins"] if name.startswith("scan_in[")), key=lambda name: int(name[8:-1]))
    counts = (len(ports), len(listing["chains"]), len(scan_def), len(flow))
    report.check("scan chain count", len(set(counts)) == 1,
                 f"{counts[0]} scan inputs, listing {counts[1]}, DEF {counts[2]}, stitching {counts[3]}")

    for mode in ("shift", "capture"):
        pins, period = sdc_settings(os.path.join(arguments.constraints, f"{mode}.sdc"))
        listed = listing["modes"].get(mode, {})
        clock = listing["clocks"].get(mode)
        procedure = SCAN_PROCEDURE[mode]
        agree = all(pins.get(name, value) == value for name, value in procedure.items())
        same = listed == {**pins, **procedure}
        report.check(f"scan {mode} settings", agree and same and clock == ("clk", period),
                     f"listing {' '.join(f'{name}={value}' for name, value in listed.items())}, clock {clock}; "
                     f"{mode}.sdc {' '.join(f'{name}={value}' for name, value in pins.items())}, period {period}")

    drivers = clock_drivers(netlist)
    trees = {}
    faults = collections.defaultdict(list)
    lengths = []
    for chain in range(counts[0]):
        cells = listing["cells"].get(chain, [])
        summary = listing["chains"].get(chain)
        listed = [(cell["name"], cell["kind"], cell["in"], cell["out"], cell["parity"]) for cell in cells]
        try:
            traced, parity = trace_chain(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]")
        except CheckError as error:
            traced, parity = str(error), None
        if listed != traced or summary is None or summary["parity"] != parity:
            faults["netlist"].append(chain)
        entry = scan_def.get(f"chain_{chain}", {})
        if (entry.get("start"), entry.get("stop")) != (f"scan_in[{chain}]", f"scan_out[{chain}]") or \
                entry.get("cells") != [(cell["name"], cell["in"], cell["out"]) for cell in cells]:
            faults["def"].append(chain)
        if [(cell["name"], cell["kind"], cell["tree"]) for cell in cells] != flow.get(chain):
            faults["stitching"].append(chain)
        for cell in cells:
            if cell["name"] not in trees:
                trees[cell["name"]] = clock_tree(netlist, drivers, cell["name"])
            if trees[cell["name"]] != cell["tree"]:
                faults["clock trees"].append(chain)
                break
        flops = sum(cell["kind"] == "flop" for cell in cells)
        lockups = len(cells) - flops
        if summary is None or (summary["flops"], summary["lockups"]) != (flops, lockups):
            faults["lengths"].append(chain)
        lengths.append(flops)

        # segments: one clock tree each, ended by a lockup latch on that tree
        covered = []
        for first, last, count, tree, lockup in listing["segments"].get(chain, []):
            members = cells[first:last + 1]
            ends_right = (members and members[-1]["kind"] == "lockup" and members[-1]["name"] == plain(lockup)) or \
                (lockup == "-" and last == len(cells) - 1)
            if not members or {cell["tree"] for cell in members} != {tree} or not ends_right or \
                    sum(cell["kind"] == "flop" for cell in members) != count:
                faults["segments"].append(chain)
            covered.extend(range(first, last + 1))
        if covered != list(range(len(cells))):
            faults["segments"].append(chain)

    for name, detail in (("netlist", "order, scan pins and inversion against a trace of the netlist"),
                         ("def", "SCANCHAINS order and pins against the listing"),
                         ("stitching", "cells, kinds and clock trees against the stitching list of the flow"),
                         ("clock trees", "clock tree of every cell against a trace of the netlist"),
                         ("lengths", "flop and lockup counts"),
                         ("segments", "segments of one clock tree, each ended by its lockup latch")):
        chains = sorted(set(faults[name]))
        report.check(f"scan {name}", not chains, f"{detail}: {'differ in chains ' + str(chains) if chains else 'all chains agree'}")
    lockups = sum(summary["lockups"] for summary in listing["chains"].values())
    report.note(f"scan chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, with {lockups} lockup latches")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--readback", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        layout = read_def(arguments.def_file)
        netlist = read_netlist(os.path.join(arguments.views, "dru.v"))
        drawing = read_gds(arguments, layout)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report.check("views could not be read", False, str(error))
    else:
        for name, step in (("lef", abstract_checks), ("layout", layout_checks), ("spef", parasitics_checks),
                           ("sdc", constraints_checks), ("scan", scan_checks), ("liberty", timing_checks)):
            try:
                step(report, arguments, layout, netlist, drawing)
            except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
                report.check(f"{name} could not be compared", False, str(error))

    text = "\n".join(report.lines) + "\n"
    text += f"views check {'failed: ' + ', '.join(report.failures) if report.failures else 'passed'}\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
