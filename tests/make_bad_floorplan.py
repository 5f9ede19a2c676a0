#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import read_config  # noqa: E402


def move_pin(text, name, to_edge):
    die = [int(n) for n in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \w+)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"no pin {name}")
    x, y = int(match.group(2)), int(match.group(3))
    if to_edge == "east":
        x = die[2]
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def turn_macro(text, pattern, orient):
    regex = re.compile(r"(- \S*" + pattern + r"\S* fakeram\S+ \+ FIXED \( \d+ \d+ \) )(\w+)")
    match = regex.search(text)
    if not match:
        raise SystemExit(f"no macro {pattern}")
    return text[:match.start()] + match.group(1) + orient + text[match.end():]


def move_component(text, name_pattern, dx, dy):
    regex = re.compile(r"(- (\S*" + name_pattern + r"\S*) (SDFH\S+) \+ PLACED \( )(\d+) (\d+)( \))")
    match = regex.search(text)
    if not match:
        raise SystemExit(f"no component {name_pattern}")
    x = int(match.group(4)) + dx
    y = int(match.group(5)) + dy
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(6)}" + text[match.end():]


def into_keep_out(text, macro_pattern):
    macro = re.search(r"- \S*" + macro_pattern + r"\S* fakeram\S+ \+ FIXED \( (\d+) (\d+) \)", text)
    cell = re.search(r"(- (\S+) (INVx\S+|BUFx\S+) \+ PLACED \( )(\d+) (\d+)( \))", text)
    if not macro or not cell:
        raise SystemExit("no macro or cell for the keep-out case")
    x = int(macro.group(1)) - 500
    y = int(macro.group(2)) + 10000
    return text[:cell.start()] + f"{cell.group(1)}{x} {y}{cell.group(6)}" + text[cell.end():]


def section(text, name):
    start = text.index(f"\n{name} ")
    return start, text.index(f"\nEND {name}", start)


def net_statements(text):
    start, end = section(text, "NETS")
    for match in re.finditer(r"^\s*- (\S+) (.*?);", text[start:end], re.M | re.S):
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ")[0])
        yield match.group(1), terms


def net_span(text, name):
    start, end = section(text, "NETS")
    match = re.compile(r"^\s*- " + re.escape(name) + r" .*?;", re.M | re.S).search(text, start, end)
    if not match:
        raise SystemExit(f"no net {name}")
    return match.start(), match.end()


def net_with(text, inst, pin):
    for name, terms in net_statements(text):
        if (inst, pin) in terms:
            return name
    raise SystemExit(f"{inst}/{pin} is on no net")


def remove_term(text, net, inst, pin):
    start, end = net_span(text, net)
    term = f" ( {inst} {pin} )"
    if term not in text[start:end]:
        raise SystemExit(f"{inst}/{pin} is not on {net}")
    return text[:start] + text[start:end].replace(term, "", 1) + text[end:]


def add_term(text, net, inst, pin):
    start, _ = net_span(text, net)
    head = text.index(f"- {net} ", start) + len(f"- {net}")
    return text[:head] + f" ( {inst} {pin} )" + text[head:]


def add_net(text, net, terms):
    match = re.search(r"^NETS (\d+) ;\n", text, re.M)
    body = " ".join(f"( {inst} {pin} )" for inst, pin in terms)
    return (text[:match.start()] + f"NETS {int(match.group(1)) + 1} ;\n    - {net} {body} + USE SIGNAL ;\n"
            + text[match.end():])


def move_terms(text, inst, pin, to_net):
    return add_term(remove_term(text, net_with(text, inst, pin), inst, pin), to_net, inst, pin)


def components(text):
    start, end = section(text, "COMPONENTS")
    return {m.group(1): (m.group(2), int(m.group(3)), int(m.group(4))) for m in re.finditer(
        r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end], re.M)}


def clusters(text):
    found = {}
    for name in components(text):
        match = re.match(r"spare_(\d+)_", name)
        if match:
            found.setdefault(match.group(1), []).append(name)
    if not found:
        raise SystemExit("no spare clusters")
    return found


def first_cluster(text):
    number = min(clusters(text))
    return number, f"spare_{number}_low"


def logic_net(text):
    cells = components(text)
    for name, terms in net_statements(text):
        if re.match(r"(spare|scan|clk)", name) or len(terms) < 3:
            continue
        drivers = [t for t in terms if t[1] == "Y"]
        if (len(drivers) == 1 and all(i in cells and not i.startswith(("spare", "scan")) for i, _ in terms)
                and not cells[drivers[0][0]][0].startswith(("BUF", "INV", "HB"))):
            return name, drivers[0], [t for t in terms if t != drivers[0]]
    raise SystemExit("no logic net with a gate driver and loads")


def tied_cell(text, number, low):
    for inst, pin in next(t for n, t in net_statements(text) if n == low):
        if inst.startswith(f"spare_{number}_") and "dff" not in inst and "tie" not in inst:
            return inst, pin
    raise SystemExit(f"no combinational spare on {low}")


def spare_input_on_logic_net(text):
    number, low = first_cluster(text)
    inst, pin = tied_cell(text, number, low)
    return move_terms(text, inst, pin, logic_net(text)[0])


def spare_output_on_logic_loads(text):
    number, low = first_cluster(text)
    inst, _ = tied_cell(text, number, low)
    net, _, loads = logic_net(text)
    for load in loads:
        text = remove_term(text, net, *load)
    return add_net(text, "spare_eco_0", [(inst, "Y")] + loads)


def spare_flop_clock_tied_low(text):
    number, low = first_cluster(text)
    return move_terms(text, f"spare_{number}_dffhqnx1_0", "CLK", low)


def spare_flop_on_scan_chain(text):
    number, low = first_cluster(text)
    flop = f"spare_{number}_dffhqnx1_0"
    net, terms = next((n, t) for n, t in net_statements(text) if any(p == "SI" for _, p in t))
    link = next(t for t in terms if t[1] == "SI")
    text = move_terms(text, flop, "D", net)
    text = remove_term(text, net, *link)
    return add_net(text, "spare_eco_scan", [(flop, "QN"), link])


def reach(registers, centres):
    nearest = {}
    for x, y in registers:
        ranked = sorted((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres.items())
        nearest.setdefault(ranked[0][1], []).append(ranked[1][0] if len(ranked) > 1 else float("inf"))
    overall = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()) for x, y in registers)
    gaps = {number: max(seconds) for number, seconds in nearest.items()}
    return overall, gaps


def spare_layout(text):
    cells = components(text)
    groups = clusters(text)
    registers = [(x, y) for name, (master, x, y) in cells.items()
                 if re.match(r"(SDF|DFF|DLL|DHL)", master) and not name.startswith("spare")]
    centres = {number: (sum(cells[n][1] for n in names) / len(names), sum(cells[n][2] for n in names) / len(names))
               for number, names in groups.items()}
    return registers, centres, groups


def widest_gap(text):
    registers, centres, _ = spare_layout(text)
    gaps = reach(registers, centres)[1]
    return max(gaps, key=gaps.get)


def spare_cluster_moved_far(text, limit):
    # Clusters leave, widest gap first, until the rest miss the limit by a
    # micron, because the loss of one cluster can still be within it.
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    registers, centres, groups = spare_layout(text)
    moved = []
    while len(centres) > 1:
        overall, gaps = reach(registers, centres)
        if moved and overall > (limit + 1.0) * dbu:
            break
        worst = max(gaps, key=gaps.get)
        moved.append((worst, centres.pop(worst)))

    # each onto the place of the cluster farthest from it
    for number, (x, y) in moved:
        target = max(centres.values(), key=lambda c: abs(c[0] - x) + abs(c[1] - y))
        dx = round((target[0] - x) / (0.054 * dbu)) * round(0.054 * dbu)
        dy = round((target[1] - y) / (0.27 * dbu)) * round(0.27 * dbu)
        text = shift_cells(text, groups[number], dx, dy)
        print(f"  spare_{number} moved by ({dx / dbu:.2f}, {dy / dbu:.2f}) um", file=sys.stderr)
    return text


def spare_kind_removed(text):
    number = widest_gap(text)
    names = clusters(text)[number]
    single = sorted(n for n in names if n.endswith("_0") and n[:-1] + "1" not in names
                    and "dff" not in n and "tie" not in n)[0]
    start, end = section(text, "COMPONENTS")
    line = re.compile(r"^\s*- " + re.escape(single) + r" .*?;\n", re.M).search(text, start, end)
    text = text[:line.start()] + text[line.end():]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
    for pin in re.findall(r"\( " + re.escape(single) + r" (\S+) \)", text):
        text = remove_term(text, net_with(text, single, pin), single, pin)
    print(f"  {single} removed", file=sys.stderr)
    return text


def shift_cells(text, names, dx, dy):
    for name in names:
        regex = re.compile(r"(- " + re.escape(name) + r" \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \))")
        match = regex.search(text)
        if not match:
            raise SystemExit(f"no component {name}")
        text = (text[:match.start()] + f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}"
                f"{match.group(4)}" + text[match.end():])
    return text


def spare_cluster_second_moved(text, limit):
    # One cluster leaves for the place of the cluster farthest from it, so
    # that every register still has a cluster within the limit but some
    # register has only that one. The margin covers the difference between
    # the cells' mean origin taken here and the check's box centres.
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    margin = 2.0 * dbu
    registers, centres, groups = spare_layout(text)
    numbers = sorted(centres)
    ranked = []
    for x, y in registers:
        distances = sorted((abs(x - centres[n][0]) + abs(y - centres[n][1]), n) for n in numbers)
        ranked.append(distances)
    overall = max(r[0][0] for r in ranked)
    for number in numbers:
        x, y = centres[number]
        target = max((n for n in numbers if n != number),
                     key=lambda n: abs(centres[n][0] - x) + abs(centres[n][1] - y))
        first = overall
        second = 0.0
        for (rx, ry), distances in zip(registers, ranked):
            if number not in (distances[0][1], distances[1][1]):
                continue
            duplicate = abs(rx - centres[target][0]) + abs(ry - centres[target][1])
            rest = sorted([d for d, n in distances if n != number][:2] + [duplicate])
            first = max(first, rest[0])
            second = max(second, rest[1])
        if first <= limit * dbu - margin and second >= limit * dbu + margin:
            dx = round((centres[target][0] - x) / (0.054 * dbu)) * round(0.054 * dbu)
            dy = round((centres[target][1] - y) / (0.27 * dbu)) * round(0.27 * dbu)
            print(f"  spare_{number} moved by ({dx / dbu:.2f}, {dy / dbu:.2f}) um", file=sys.stderr)
            return shift_cells(text, groups[number], dx, dy)
    raise SystemExit("no cluster whose move leaves the reach within the limit and a use over it")


def clock_group(text, clock, copy):
    names = [name for name in components(text) if name.startswith(f"spare_{clock}{copy}_")]
    if not names:
        raise SystemExit(f"no spare group spare_{clock}{copy}")
    return sorted(names)


def spare_group_flop_on_clk(text):
    number, _ = first_cluster(text)
    flop = next(name for name in clock_group(text, "pclk", 0) if "dff" in name)
    return move_terms(text, flop, "CLK", net_with(text, f"spare_{number}_dffhqnx1_0", "CLK"))


def spare_group_moved_far(text):
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    names = clock_group(text, "tck", 1)
    cells = components(text)
    x = cells[names[0]][1]
    dx = -60 * dbu if x > 70 * dbu else 60 * dbu
    print(f"  spare_tck1 moved by ({dx / dbu:.2f}, 0.00) um", file=sys.stderr)
    return shift_cells(text, names, dx, 0)


def die_grown(text):
    # two rows more, as the outline gives once the derived height reaches the next even row count
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    x0, y0, x1, y1 = (int(number) for number in match.groups())
    return text.replace(match.group(0), f"DIEAREA ( {x0} {y0} ) ( {x1 + 2160} {y1 + 540} )", 1)


def line_buffers_face(text, master):
    # the two line buffers turned to face each other across a 14 um channel
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    regex = re.compile(r"(- (\S+) " + re.escape(master) + r" \+ FIXED \( )(\d+) (\d+)( \) )(\w+)")
    found = sorted(regex.finditer(text), key=lambda match: int(match.group(3)))
    if len(found) != 2:
        raise SystemExit(f"{len(found)} macros {master}, two expected")
    width = int(float(re.search(r"MACRO " + re.escape(master) + r".*?SIZE (\S+) BY", open(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", master + ".lef")).read(),
        re.S).group(1)) * dbu)
    first, second = found
    x = int(first.group(3)) + width + 14 * dbu
    replacements = [(first, first.group(3), "FN"), (second, str(x), "N")]
    for match, position, orient in sorted(replacements, key=lambda item: -item[0].start()):
        text = (text[:match.start()] + f"{match.group(1)}{position} {match.group(4)}{match.group(5)}{orient}" +
                text[match.end():])
    return text


CASES = {
    "pin_on_wrong_edge": lambda text, limit: move_pin(text, "in_valid", "east"),
    "macro_mirrored_in_x": lambda text, limit: turn_macro(text, "u_sram_lb1", "FS"),
    "scan_flop_moved_far": lambda text, limit: move_component(text, r"u_back\.u_output\.", 0, -60000),
    "cell_in_keep_out": lambda text, limit: into_keep_out(text, "u_sram_rt1_even"),
    "spare_input_on_logic_net": lambda text, limit: spare_input_on_logic_net(text),
    "spare_output_on_logic_loads": lambda text, limit: spare_output_on_logic_loads(text),
    "spare_kind_removed": lambda text, limit: spare_kind_removed(text),
    "spare_cluster_moved_far": spare_cluster_moved_far,
    "spare_flop_clock_tied_low": lambda text, limit: spare_flop_clock_tied_low(text),
    "spare_flop_on_scan_chain": lambda text, limit: spare_flop_on_scan_chain(text),
    "spare_cluster_second_moved": spare_cluster_second_moved,
    "spare_group_flop_on_clk": lambda text, limit: spare_group_flop_on_clk(text),
    "spare_group_moved_far": lambda text, limit: spare_group_moved_far(text),
    "die_grown": lambda text, limit: die_grown(text),
}


def main():
    parser = argparse.ArgumentParser(description="placed DEFs that each break one floorplan or scan target")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    arguments = parser.parse_args()
    settings = read_config(arguments.config)
    limit = settings.get("SPARE_REACH_UM")
    if settings.get("LINE_BUFFER_MACRO"):
        CASES["line_buffers_face"] = lambda text, limit: line_buffers_face(text, settings["LINE_BUFFER_MACRO"])
    if not limit:
        raise SystemExit(f"no SPARE_REACH_UM in {arguments.config}")
    with open(arguments.def_file) as handle:
        text = handle.read()
    os.makedirs(arguments.out, exist_ok=True)
    for name, mutate in CASES.items():
        path = os.path.join(arguments.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(mutate(text, float(limit)))
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
