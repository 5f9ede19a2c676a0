#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

NORTH_PORTS = ["clk", "rst_n", "pclk", "presetn", "tck", "tms", "tdi", "tdo",
               "trst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
SIDES = {
    "west": ["in_*"],
    "east": ["out_*"],
    "south": ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*",
              "pready", "pslverr"],
    "north": NORTH_PORTS,
}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|ICG)")
FIRST_STAGE = re.compile(r"first_stage")
SPARE = re.compile(r"^spare_(\d{2,})_(\w+)$")
SPARE_GROUP = re.compile(r"^spare_([a-z]+)(\d+)_(\w+)$")
REGISTER = re.compile(r"^(SDF|DFF|DLL|DHL)")


class CheckError(Exception):
    pass


def is_spare(name):
    return bool(SPARE.match(name) or SPARE_GROUP.match(name))


def read_config(path):
    """Settings of a flow file, after those of the files that it includes."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            include = re.match(r"\s*-?include\s+(\S+)\s*$", line)
            if include:
                # the included file's own name, beside the including one
                name = re.sub(r"^.*[/)]", "", include.group(1))
                settings.update(read_config(os.path.join(os.path.dirname(path), name)))
                continue
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise CheckError(f"{name} is not set in the flow configuration")
    return kind(settings[name])


def glob_match(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
               for pattern in patterns)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
                statement = ""
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"the DEF has no {key}")
    return design


def parse_statement(design, section, text):
    if not text.startswith("- "):
        return
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise CheckError(f"unplaced or unparsed component: {text[:120]}")
        name, master, status, x, y, orient = match.groups()
        design["components"][unescape(name)] = {
            "master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
    elif section == "PINS":
        name = unescape(text.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None}
    elif section == "NETS":
        name = unescape(text.split()[1])
        # connections stand before the first property; routing follows it
        connections = text.split(" + ")[0]
        design["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
    elif section == "SPECIALNETS":
        for element in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
            if re.match(r"(M\d+) \d+ .*?\(.*?\)\s*\(", element) and "DRCFILL" not in element:
                design["special_layers"].add(element.split()[0])


def unescape(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.chain_nets = set()
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        master = self.design["components"][inst]["master"]
        return self.masters[master]["pins"].get(pin, "")

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if not pin.startswith("scan_out") and not glob_match(pin, SIDES["east"]):
                    return ("PIN", pin)
            elif inst in self.design["components"] and self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def clock_domain(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return "none"
            driver = self.driver(net)
            if driver is None:
                return "none"
            if driver[0] == "PIN":
                return driver[1]
            master = self.design["components"][driver[0]]["master"]
            if not PASS_THROUGH.match(master):
                return driver[0]
            net = self.net_of.get((driver[0], "CLK" if master.startswith("ICG") else "A"))
        return "none"

    def outputs(self, inst):
        master = self.design["components"][inst]["master"]
        return [pin for pin, direction in self.masters[master]["pins"].items() if direction == "OUTPUT"]

    def scan_successors(self, net, port):
        found = []
        ended = False
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            self.chain_nets.add(current)
            for inst, pin in self.design["nets"].get(current, []):
                if inst == "PIN":
                    ended = ended or pin == port
                    continue
                master = self.design["components"][inst]["master"]
                # A spare that loads a chain net is followed through its
                # outputs, so the chain stays whole and the spare is reported.
                if is_spare(inst):
                    if self.direction(inst, pin) == "INPUT":
                        pending.extend(self.net_of.get((inst, output)) for output in self.outputs(inst))
                elif (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                    found.append((inst, pin))
                elif re.match(r"^(BUF|INV|CKINV|HB)", master) and pin == "A":
                    pending.append(self.net_of.get((inst, "Y")))
        return found, ended

    def source_port(self, net):
        inversions = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1] if inversions % 2 == 0 else None
            master = self.design["components"][driver[0]]["master"]
            if not re.match(r"^(BUF|HB|INV|CKINV)", master):
                return None
            inversions += master.startswith(("INV", "CKINV"))
            net = self.net_of.get((driver[0], "A"))
        return None


def box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    dbu = design["dbu"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def check_outline(design, masters, settings, stage, report):
    dbu = design["dbu"]
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    core = (min(r[0] for r in design["rows"]) / dbu, min(r[1] for r in design["rows"]) / dbu,
            max(r[0] + r[2] * r[3] for r in design["rows"]) / dbu,
            max(r[1] for r in design["rows"]) / dbu + 0.27)
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = setting(settings, "CORE_ASPECT")
    report("aspect", abs(width / height - aspect) <= 0.01 * aspect,
           f"core {width:.3f} x {height:.3f} um, width/height {width / height:.4f} (target {aspect})")

    # the die of the slot that the SoC floorplan keeps for the block
    slot = [float(value) for value in setting(settings, "DIE_SLOT_UM", str).split()]
    if len(slot) != 2:
        raise CheckError(f"DIE_SLOT_UM must give a width and a height, not {settings['DIE_SLOT_UM']}")
    die = [(design["die"][2] - design["die"][0]) / dbu, (design["die"][3] - design["die"][1]) / dbu]
    report("die slot", all(abs(size - want) < 0.0005 for size, want in zip(die, slot)),
           f"die {die[0]:.3f} x {die[1]:.3f} um, slot {slot[0]:.3f} x {slot[1]:.3f} um")

    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']}")
        area = master["size"][0] * master["size"][1]
        # fill and decap cells only take up what the rows leave over
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    target = setting(settings, "UTILIZATION_TARGET")
    allowance = setting(settings, "UTILIZATION_PLACE_ALLOWANCE") if stage == "place" else 0.0
    low = target - allowance - 1.0
    high = target + 1.0
    report("utilization", low <= utilization <= high,
           f"{utilization:.2f} % (cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2), "
           f"allowed {low:.1f} to {high:.1f} % at stage {stage}")
    return core


def check_macros(design, masters, settings, core, report):
    halo_x = setting(settings, "MACRO_ROWS_HALO_X")
    halo_y = setting(settings, "MACRO_ROWS_HALO_Y")
    channel = setting(settings, "CHANNEL_UM")
    macros = {name: box(design, masters, name) for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    expected = int(settings.get("MACRO_COUNT", 10))
    report("macro count", len(macros) == expected, f"{len(macros)} macros, {expected} expected")

    orientations = {name: design["components"][name]["orient"] for name in macros}
    bad = [f"{n} {o}" for n, o in orientations.items() if o not in ("N", "FN")]
    report("macro orientation", not bad, "all R0 or MY" if not bad else "; ".join(bad))

    site_width = 0.054
    row_height = 0.27
    pin_pitch = 0.048
    off_grid = [n for n, b in macros.items()
                if abs((b[0] - core[0]) / site_width - round((b[0] - core[0]) / site_width)) > 1e-3
                or (abs((b[1] - core[1]) / row_height - round((b[1] - core[1]) / row_height)) > 1e-3
                    and abs(b[1] / pin_pitch - round(b[1] / pin_pitch)) > 1e-3)
                or b[0] < core[0] or b[2] > core[2] or b[1] < core[1] or b[3] > core[3]]
    report("macro grid", not off_grid, "on the site and row or pin track grid, inside the core" if not off_grid else " ".join(off_grid))

    tops = sorted({round(b[3], 3) for b in macros.values()})
    flush = all(core[3] - b[3] < row_height or any(
        abs(o[1] - b[3]) < row_height and o[0] == b[0] for o in macros.values()) for b in macros.values())
    report("north row", flush, f"macro tops {tops}, core top {core[3]:.3f}")

    facing = []
    for name, b in macros.items():
        pin_west = orientations[name] in ("N", "FS")
        for other, o in macros.items():
            if other == name or o[3] <= b[1] or o[1] >= b[3]:
                continue
            gap = b[0] - o[2] if pin_west else o[0] - b[2]
            if 0 <= gap < channel - 0.5:
                facing.append(f"{name} faces {other} at {gap:.2f} um")
    report("pin channels", not facing, f"every pin edge has {channel} um or more" if not facing else "; ".join(facing))

    check_line_buffer_channels(design, masters, settings, macros, orientations, report)

    intruders = []
    for name, component in design["components"].items():
        if name in macros:
            continue
        cell = box(design, masters, name)
        for macro, b in macros.items():
            if cell[0] < b[2] + halo_x and cell[2] > b[0] - halo_x and cell[1] < b[3] + halo_y and cell[3] > b[1] - halo_y:
                intruders.append(f"{name} in the keep-out of {macro}")
    report("keep-outs", not intruders,
           f"no cell within {halo_x} x {halo_y} um of a macro" if not intruders else "; ".join(intruders[:5]))
    return macros


def check_line_buffer_channels(design, masters, settings, macros, orientations, report):
    """Each line-buffer pin edge faces a channel whose far side is no other
    line buffer's pin edge, and each channel's nets per um are reported."""
    line_buffer = settings.get("LINE_BUFFER_MACRO")
    if not line_buffer:
        return
    master_of = {name: design["components"][name]["master"] for name in macros}
    nets = {name: sum(1 for pin in masters[master_of[name]]["pins"] if pin not in ("VDD", "VSS")) for name in macros}
    pin_west = {name: orientations[name] in ("N", "FS") for name in macros}

    def across(name):
        b = macros[name]
        found = []
        for other, o in macros.items():
            if other == name or o[3] <= b[1] or o[1] >= b[3]:
                continue
            if pin_west[name] and o[2] <= b[0] + 1e-6:
                found.append((b[0] - o[2], other))
            elif not pin_west[name] and o[0] >= b[2] - 1e-6:
                found.append((o[0] - b[2], other))
        return min(found) if found else None

    channels = {}
    for name in macros:
        facing = across(name)
        if facing is None or facing[0] < 1.0:
            continue
        gap = facing[0]
        centre = macros[name][0] - gap / 2 if pin_west[name] else macros[name][2] + gap / 2
        channel = channels.setdefault(round(centre, 2), {"width": gap, "edges": set()})
        channel["edges"].add(name)

    faults = []
    loads = []
    for key, channel in sorted(channels.items()):
        edges = sorted(channel["edges"])
        count = sum(nets[name] for name in edges)
        buffers = [name for name in edges if master_of[name] == line_buffer]
        loads.append(f"{channel['width']:.2f} um at x {key:.1f} with {count} nets ({count / channel['width']:.1f} per um)")
        if len(buffers) > 1:
            faults.append(f"channel at x {key:.1f} faces {' and '.join(buffers)}")
    report("line-buffer channels", not faults,
           ("no channel faces two line-buffer pin edges" if not faults else "; ".join(faults)) +
           "; channels: " + ", ".join(loads))


def check_pins(design, macros, report):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        x = pin["x"] / dbu
        y = pin["y"] / dbu
        side = {abs(x - die[0]) < 0.5: "west", abs(x - die[2]) < 0.5: "east",
                abs(y - die[1]) < 0.5: "south", abs(y - die[3]) < 0.5: "north"}.get(True, "inside")
        expected = [s for s, patterns in SIDES.items() if glob_match(name, patterns)]
        if not expected:
            wrong.append(f"{name} belongs to no port group")
        elif side != expected[0]:
            wrong.append(f"{name} on {side}, expected {expected[0]}")
        elif side == "north" and any(b[0] <= x <= b[2] for b in macros.values()):
            wrong.append(f"{name} stands over a macro")
    report("pin sides", not wrong and not unplaced,
           "every port on its group's edge" if not (wrong or unplaced) else "; ".join((wrong + unplaced)[:8]))


def check_layers(design, settings, report):
    signal = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report("signal layers", signal == ("M2", "M7"), f"{signal[0]} to {signal[1]}")
    pin_layers = {p["layer"] for n, p in design["pins"].items() if n not in ("VDD", "VSS")}
    high = [l for l in pin_layers if l and int(l[1:]) > 7]
    report("pin layers", not high, f"{sorted(pin_layers)}")
    supply = design["special_layers"]
    report("supply layers", {"M8", "M9"} <= supply and not ({"M6", "M7"} & supply),
           f"supply wires on {sorted(supply, key=lambda l: int(l[1:]))}")


def check_scan(design, netlist, settings, report):
    dbu = design["dbu"]
    components = design["components"]
    count = setting(settings, "SCAN_CHAINS", int)
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH") and not is_spare(n)}

    def centre(name):
        c = components[name]
        return (c["x"] / dbu, c["y"] / dbu)

    lengths = []
    seen = set()
    hops = []
    missing_lockups = []
    wrong_ends = []
    for index in range(count):
        net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        previous = None
        latch_domain = None
        for _ in range(len(scan_flops) + 2 * count + 10):
            if net is None:
                raise CheckError(f"chain {index} breaks after {len(flops)} flops")
            nexts, ended = netlist.scan_successors(net, f"scan_out[{index}]")
            if ended and not nexts:
                break
            if len(nexts) != 1 or ended:
                raise CheckError(f"chain {index}: {len(nexts)} scan loads behind net {net}")
            inst, pin = nexts[0]
            master = components[inst]["master"]
            if master.startswith("DLL"):
                latch_domain = netlist.clock_domain(inst)
                net = netlist.net_of.get((inst, "Q"))
                continue
            if inst in seen:
                raise CheckError(f"{inst} stands on two chains")
            seen.add(inst)
            domain = netlist.clock_domain(inst)
            if previous is not None:
                a = centre(previous[0])
                b = centre(inst)
                hops.append((abs(a[0] - b[0]) + abs(a[1] - b[1]), index, previous[0], inst))
                if domain != previous[1] and latch_domain != previous[1]:
                    missing_lockups.append(f"chain {index}: {previous[0]} ({previous[1]}) to {inst} ({domain})")
            latch_domain = None
            flops.append(inst)
            previous = (inst, domain)
            net = netlist.net_of.get((inst, "QN"))
        else:
            raise CheckError(f"chain {index} does not reach scan_out[{index}]")
        lengths.append(len(flops))
        if flops and FIRST_STAGE.search(flops[-1]):
            wrong_ends.append(f"chain {index} ends on {flops[-1]}")

    report("chain balance", max(lengths) - min(lengths) <= 4,
           f"{count} chains of {min(lengths)} to {max(lengths)} flops")
    off_chain = scan_flops - seen
    report("chain coverage", not off_chain,
           f"{len(seen)} of {len(scan_flops)} scan flops on chains" +
           (f", off: {sorted(off_chain)[:5]}" if off_chain else ""))
    longest = max(hops) if hops else (0.0, -1, "", "")
    for hop in sorted(hops, reverse=True):
        if hop[0] <= 25.0:
            break
        print(f"  hop {hop[0]:.2f} um in chain {hop[1]}: {hop[2]} to {hop[3]} at {centre(hop[2])} and {centre(hop[3])}")
    report("chain hops", longest[0] <= 25.0,
           f"longest hop {longest[0]:.2f} um (chain {longest[1]}, {longest[2]} to {longest[3]})")
    report("lockups", not missing_lockups,
           "a lockup latch at every change of clock domain" if not missing_lockups else "; ".join(missing_lockups[:5]))
    report("chain ends", not wrong_ends, "no chain ends on a synchronizer's first stage"
           if not wrong_ends else "; ".join(wrong_ends))

    unreached = [f for f in scan_flops
                 if netlist.source_port(netlist.net_of.get((f, "SE"))) != "scan_en"]
    report("scan enable", not unreached,
           "every SE pin is fed from scan_en" if not unreached else f"{len(unreached)} SE pins not fed from scan_en")

    on_chain = sorted({f"{inst}/{pin} on {net}" for net in netlist.chain_nets
                       for inst, pin in design["nets"].get(net, []) if is_spare(inst)})
    report("spare scan", not on_chain,
           f"no spare on the {count} chains" if not on_chain else "; ".join(on_chain[:5]))


def spare_plan(settings):
    suffix = setting(settings, "SPARE_CELL_SUFFIX", str)
    mix = cell_mix(settings, "SPARE_CELLS", suffix)
    low = setting(settings, "SPARE_TIE_LOW", str) + suffix
    high = setting(settings, "SPARE_TIE_HIGH", str) + suffix
    if not mix or low in mix or high in mix or low == high:
        raise CheckError("SPARE_CELLS, SPARE_TIE_LOW and SPARE_TIE_HIGH do not give distinct kinds")
    mix[low] = 1
    mix[high] = 1
    return mix, low, suffix


def clock_root(netlist, net):
    inversions = 0
    for _ in range(64):
        driver = netlist.driver(net) if net else None
        if driver is None:
            return "an undriven net", inversions
        if driver[0] == "PIN":
            return f"port {driver[1]}", inversions
        master = netlist.design["components"][driver[0]]["master"]
        if not re.match(r"^(BUF|HB|INV|CKINV)", master) or is_spare(driver[0]):
            return f"{driver[0]} ({master})", inversions
        inversions += master.startswith(("INV", "CKINV"))
        net = netlist.net_of.get((driver[0], "A"))
    return "a loop", inversions


def on_clock_tree(netlist, net, port):
    root, inversions = clock_root(netlist, net)
    if root != f"port {port}":
        return root
    return None if inversions % 2 == 0 else f"an inverted {port}"


def cell_mix(settings, name, suffix):
    mix = {}
    for entry in setting(settings, name, str).split():
        match = re.fullmatch(r"(\w+):(\d+)", entry)
        if not match:
            raise CheckError(f"{name} entry {entry} is not NAME:COUNT")
        mix[match.group(1) + suffix] = mix.get(match.group(1) + suffix, 0) + int(match.group(2))
    return mix


def clock_groups(settings):
    plan = []
    for entry in setting(settings, "SPARE_CLOCK_GROUPS", str).split():
        match = re.fullmatch(r"([a-z]+):(\w+):(\d+)", entry)
        if not match:
            raise CheckError(f"SPARE_CLOCK_GROUPS entry {entry} is not CLOCK:MODULE:GROUPS")
        plan.append((match.group(1), match.group(2), int(match.group(3))))
    return plan


def centre_of(design, masters, names):
    boxes = [box(design, masters, name) for name in names]
    return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)


def register_centre(design, masters, name):
    b = box(design, masters, name)
    return ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)


def ranked(place, centres):
    return sorted((abs(place[0] - x) + abs(place[1] - y), key) for key, (x, y) in centres.items())


def check_spares(design, masters, netlist, settings, report):
    clusters = setting(settings, "SPARE_CLUSTERS", int)
    limit = setting(settings, "SPARE_REACH_UM")
    port = setting(settings, "SPARE_CLOCK_PORT", str)
    mix, low, suffix = spare_plan(settings)
    group_mix = cell_mix(settings, "SPARE_GROUP_CELLS", suffix)
    group_mix[low] = group_mix.get(low, 0) + 1
    plan = clock_groups(settings)
    components = design["components"]

    # counts
    members = {}
    groups = {}
    strays = []
    for name in components:
        match = SPARE.match(name)
        group = SPARE_GROUP.match(name)
        if match:
            members.setdefault(match.group(1), []).append(name)
        elif group:
            groups.setdefault((group.group(1), group.group(2)), []).append(name)
        elif name.startswith("spare"):
            strays.append(name)
    planned = {m: clusters * n for m, n in mix.items()}
    for _, _, copies in plan:
        for m, n in group_mix.items():
            planned[m] = planned.get(m, 0) + copies * n
    totals = {}
    for names in list(members.values()) + list(groups.values()):
        for name in names:
            master = components[name]["master"]
            totals[master] = totals.get(master, 0) + 1
    counts = [f"{m[:-len(suffix)]} {totals.get(m, 0)}/{n}" for m, n in planned.items()]
    extra = [f"{m} {n}" for m, n in totals.items() if m not in planned]
    right = (clusters > 0 and not strays and not extra
             and all(totals.get(m, 0) == n for m, n in planned.items()))
    report("spare count", right,
           f"{sum(totals.values())} spares, found/planned per kind: " + ", ".join(counts) +
           (f"; not in the plan: {', '.join(extra)}" if extra else "") +
           (f"; names outside spare_NN_ and the clock groups: {', '.join(strays[:5])}" if strays else ""))

    short = []
    complete = []
    whole = 0
    numbers = [f"{n:02d}" for n in range(clusters)]
    for number in sorted(set(numbers) | set(members)):
        held = {}
        for name in members.get(number, []):
            master = components[name]["master"]
            held[master] = held.get(master, 0) + 1
        if number not in numbers:
            short.append(f"spare_{number} is outside 00 to {clusters - 1:02d}")
        elif not held:
            short.append(f"spare_{number} has no cells")
        elif held != mix:
            missing = [f"{m[:-len(suffix)]} {held.get(m, 0)}/{n}" for m, n in mix.items() if held.get(m, 0) != n]
            short.append(f"spare_{number} holds " + ", ".join(missing + [f"{m} {n}/0" for m, n in held.items() if m not in mix]))
        else:
            whole += 1
        if all(held.get(m, 0) > 0 for m in mix):
            complete.append(number)
    report("spare clusters", not short and bool(members),
           f"{whole} of {clusters} clusters hold the mix and their tie pair" +
           (": " + "; ".join(short[:5]) if short else ""))

    # Reach from every register to the nearest complete cluster, and to the
    # second nearest, which is the nearest left once any one cluster is used.
    registers = [name for name, c in components.items() if REGISTER.match(c["master"]) and not is_spare(name)]
    centres = {number: centre_of(design, masters, members[number]) for number in complete}
    farthest = None
    lost = None
    for name in registers:
        place = register_centre(design, masters, name)
        near = ranked(place, centres)
        if len(near) < 2:
            break
        if farthest is None or near[0][0] > farthest[0]:
            farthest = (near[0][0], name, near[0][1], place)
        if lost is None or near[1][0] > lost[0]:
            lost = (near[1][0], name, near[1][1], place, near[0][1])
    if farthest is None:
        report("spare reach", False, f"{len(registers)} registers, {len(centres)} complete clusters")
        report("spare reach after a use", False, f"{len(registers)} registers, {len(centres)} complete clusters")
    else:
        distance, name, number, place = farthest
        report("spare reach", distance <= limit,
               f"farthest register {name} at ({place[0]:.2f}, {place[1]:.2f}) is {distance:.2f} um (Manhattan) "
               f"from spare_{number}, centre of its cells' box at ({centres[number][0]:.2f}, {centres[number][1]:.2f}); "
               f"{len(registers)} registers, {len(centres)} complete clusters, limit {limit} um")
        distance, name, number, place, used = lost
        report("spare reach after a use", distance <= limit,
               f"with spare_{used} used, register {name} at ({place[0]:.2f}, {place[1]:.2f}) is {distance:.2f} um "
               f"from spare_{number}, the worst loss of any one cluster; limit {limit} um")

    check_clock_groups(design, masters, netlist, groups, group_mix, plan, limit, suffix, report)

    # ties, clocks and open outputs
    loose = []
    clocks = []
    driving = []
    cells = [(f"spare_{number}", names) for number, names in sorted(members.items())]
    cells += [(f"spare_{clock}{copy}", names) for (clock, copy), names in sorted(groups.items())]
    for prefix, names in cells:
        tie_net = f"{prefix}_low"
        for name in sorted(names):
            master = components[name]["master"]
            if master not in masters:
                raise CheckError(f"no LEF for {master}")
            for pin, direction in sorted(masters[master]["pins"].items()):
                net = netlist.net_of.get((name, pin))
                if direction == "INPUT" and pin == "CLK":
                    where = on_clock_tree(netlist, net, port)
                    if where and SPARE.match(name):
                        clocks.append(f"{name}/CLK on {net} from {where}")
                elif direction == "INPUT" and net != tie_net:
                    loose.append(f"{name}/{pin} on {net or 'no net'}")
                elif direction == "OUTPUT" and master == low:
                    others = [f"{i}/{p}" for i, p in design["nets"].get(net, [])
                              if (i, p) != (name, pin) and not (i in names and netlist.direction(i, p) == "INPUT")]
                    if net != tie_net or others:
                        driving.append(f"{name}/{pin} on {net or 'no net'}" + (f" to {', '.join(others[:3])}" if others else ""))
                elif direction == "OUTPUT" and net is not None:
                    others = [f"{i}/{p}" for i, p in design["nets"][net] if (i, p) != (name, pin)]
                    if others:
                        driving.append(f"{name}/{pin} on {net} to {', '.join(others[:3])}")
    if not members:
        for name in ("spare ties", "spare clocks", "spare outputs"):
            report(name, False, "no spare cells")
        return
    report("spare ties", not loose,
           "every spare input but the clock on its cluster's or group's spare_*_low" if not loose
           else f"{len(loose)} inputs off their tie: " + "; ".join(loose[:5]))
    report("spare clocks", not clocks,
           f"every cluster's spare flop clocked from the {port} tree without a gate" if not clocks
           else "; ".join(clocks[:5]))
    report("spare outputs", not driving,
           "spare outputs open, every tie-low only on its own cluster's or group's inputs" if not driving
           else f"{len(driving)} outputs connected: " + "; ".join(driving[:5]))


def check_clock_groups(design, masters, netlist, groups, group_mix, plan, limit, suffix, report):
    components = design["components"]
    for clock, module, copies in plan:
        faults = []
        found = {copy: names for (name, copy), names in groups.items() if name == clock}
        if len(found) != copies:
            faults.append(f"{len(found)} groups, {copies} planned")
        for copy, names in sorted(found.items()):
            held = {}
            for name in names:
                held[components[name]["master"]] = held.get(components[name]["master"], 0) + 1
            if held != group_mix:
                faults.append(f"spare_{clock}{copy} holds " + ", ".join(
                    f"{m[:-len(suffix)]} {held.get(m, 0)}/{n}" for m, n in sorted(group_mix.items())
                    if held.get(m, 0) != n))

        # the clock that most of the block's registers take, through
        # buffers and inverters
        region = [name for name, c in components.items()
                  if name.startswith(module + ".") and REGISTER.match(c["master"]) and not FIRST_STAGE.search(name)]
        roots = {}
        for name in region:
            root = clock_root(netlist, netlist.net_of.get((name, "CLK")))
            roots[root] = roots.get(root, 0) + 1
        if not roots:
            report(f"spare flops {clock}", False, f"no register of {module}")
            continue
        root = max(roots, key=roots.get)
        flops = [name for names in found.values() for name in names
                 if masters[components[name]["master"]]["pins"].get("CLK") == "INPUT"]
        for name in flops:
            other = clock_root(netlist, netlist.net_of.get((name, "CLK")))
            if other != root:
                faults.append(f"{name}/CLK from {other[0]}{' inverted' if other[1] % 2 else ''}")
        if not flops:
            faults.append("no spare flop")

        # every register of the block within the limit of every group, so
        # that one group used leaves another in reach
        centres = {copy: centre_of(design, masters, names) for copy, names in found.items()}
        worst = None
        for name in region:
            place = register_centre(design, masters, name)
            near = ranked(place, centres)
            if near and (worst is None or near[-1][0] > worst[0]):
                worst = (near[-1][0], name, near[-1][1])
        if worst is None:
            faults.append("no group to measure")
        elif worst[0] > limit:
            faults.append(f"{worst[1]} is {worst[0]:.2f} um from spare_{clock}{worst[2]}, over {limit} um")
        detail = (f"{len(flops)} flops in {len(found)} groups, clocked from {root[0]}"
                  f"{' inverted' if root[1] % 2 else ''} like {roots[root]} of the {len(region)} registers of {module}")
        if worst:
            detail += f"; every register within {worst[0]:.2f} um of each group, limit {limit} um"
        report(f"spare flops {clock}", not faults, detail + ("; " + "; ".join(faults[:5]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    parser.add_argument("--stage", choices=("place", "final"), default="place")
    arguments = parser.parse_args()

    failures = []

    def report(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    try:
        settings = read_config(arguments.config)
        lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(arguments.platform, "lef", f"{m}.lef")
                 for m in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x256")]
        if len(lefs) < 3:
            raise CheckError(f"no cell LEF under {arguments.platform}")
        masters = read_lefs(lefs)
        design = read_def(arguments.def_file)
        netlist = Netlist(design, masters)
        core = check_outline(design, masters, settings, arguments.stage, report)
        macros = check_macros(design, masters, settings, core, report)
        check_pins(design, macros, report)
        check_layers(design, settings, report)
        check_scan(design, netlist, settings, report)
        check_spares(design, masters, netlist, settings, report)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL check could not run: {error}")
        return 1

    if failures:
        print(f"floorplan check failed: {', '.join(failures)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
