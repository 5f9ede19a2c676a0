#!/usr/bin/env python3
import argparse
import collections
import os
import re
import statistics
import sys

from clock_tree import TreeError, read_tree, sink_branch
from slack_groups import bank

FIELDS = {"layout": 2, "hold": 5, "endpoint": 4, "hop": 5, "holds": 2, "end": 1}
LAUNCH_KINDS = ("register", "macro", "port", "logic", "none")
ENDPOINT_KINDS = ("register", "gate", "macro", "port")
STAGES = ("clock tree", "global route", "ECO")


class HoldError(Exception):
    pass


def read_listing(path):
    if not os.path.isfile(path):
        raise HoldError(f"{path} is missing")
    listing = {"path": path, "holds": {}, "hops": [], "count": None}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise HoldError(f"{where}: a line after the end")
            if kind not in FIELDS or len(fields) != FIELDS[kind] or not all(fields):
                raise HoldError(f"{where}: unparsed line: {line.strip()!r}")
            if kind == "layout":
                if "layout" in listing:
                    raise HoldError(f"{where}: a second layout line")
                listing["layout"] = fields[1]
            elif kind == "hold":
                _, name, master, launch_kind, launch = fields
                if not re.fullmatch(r"hold\d+", name):
                    raise HoldError(f"{where}: not a hold buffer's name: {name!r}")
                if name in listing["holds"]:
                    raise HoldError(f"{where}: {name} listed twice")
                if launch_kind not in LAUNCH_KINDS:
                    raise HoldError(f"{where}: unknown launch kind {launch_kind!r}")
                listing["holds"][name] = {"master": master, "launch_kind": launch_kind, "launch": launch,
                                          "endpoints": []}
            elif kind == "endpoint":
                _, name, endpoint_kind, pin = fields
                if name not in listing["holds"]:
                    raise HoldError(f"{where}: endpoint of an unlisted buffer {name}")
                if endpoint_kind not in ENDPOINT_KINDS:
                    raise HoldError(f"{where}: unknown endpoint kind {endpoint_kind!r}")
                listing["holds"][name]["endpoints"].append((endpoint_kind, pin))
            elif kind == "hop":
                _, capture, launch, cell, names = fields
                on_hop = [] if names == "-" else names.split(",")
                listing["hops"].append((capture, launch, cell, on_hop, where))
            elif kind == "holds":
                if not fields[1].isdigit():
                    raise HoldError(f"{where}: buffer count is not a number: {fields[1]!r}")
                listing["count"] = int(fields[1])
            else:
                ended = True
    if not ended:
        raise HoldError(f"{path} ends before its end line")
    if "layout" not in listing or listing["count"] is None:
        raise HoldError(f"{path}: no {'layout' if 'layout' not in listing else 'holds'} line")
    if listing["count"] != len(listing["holds"]):
        raise HoldError(f"{path}: {len(listing['holds'])} buffer lines against a count of {listing['count']}")
    if not listing["hops"]:
        raise HoldError(f"{path}: no register to register hop")
    for _, _, _, on_hop, where in listing["hops"]:
        for name in on_hop:
            if name not in listing["holds"]:
                raise HoldError(f"{where}: a hop through an unlisted buffer {name}")
    return listing


def unit(pin):
    modules = []
    for part in pin.rsplit("/", 1)[0].split(".")[:2]:
        if not part.startswith("u_"):
            break
        modules.append(part)
    return ".".join(modules) or "top level"


def group_of(kind, pin):
    # the layout escapes the brackets of bus bits, which the grouping takes bare
    return f"port {pin.split('[')[0]}" if kind == "port" else bank(pin.replace("\\", ""))


def pin_class(kind, pin):
    if kind != "register":
        return kind
    return {"D": "D", "SI": "SI", "SE": "SE"}.get(pin.rsplit("/", 1)[-1], "other register pin")


def classify(holds):
    for name, hold in holds.items():
        if not hold["endpoints"]:
            hold.update(group="no endpoint", unit="no endpoint", pin="none", groups=0)
            continue
        groups = collections.Counter(group_of(kind, pin) for kind, pin in hold["endpoints"])
        group = min(groups, key=lambda item: (-groups[item], item))
        kind, pin = next(entry for entry in hold["endpoints"] if group_of(*entry) == group)
        hold.update(group=group, unit=unit(pin) if kind != "port" else "ports", pin=pin_class(kind, pin),
                    groups=len(groups))


def table(title, rows, columns, limit=None):
    width = max([len(title)] + [len(str(row[0])) for row in rows])
    lines = [f"{title:{width}s} " + " ".join(f"{column:>12s}" for column in columns)]
    shown = rows if limit is None else rows[:limit]
    for row in shown:
        lines.append(f"{str(row[0]):{width}s} " + " ".join(f"{value:>12}" for value in row[1:]))
    if limit is not None and len(rows) > limit:
        rest = [sum(row[index] for row in rows[limit:]) for index in range(1, len(columns) + 1)]
        lines.append(f"{f'{len(rows) - limit} more groups':{width}s} " + " ".join(f"{value:>12}" for value in rest))
    return lines


def by_stage(holds, key, limit=None):
    counts = collections.defaultdict(collections.Counter)
    for hold in holds.values():
        counts[hold[key]][hold["stage"]] += 1
    rows = [[name] + [count[stage] for stage in STAGES] + [sum(count.values())] for name, count in counts.items()]
    rows.sort(key=lambda row: (-row[-1], row[0]))
    return rows


def stage_counts(text, total):
    try:
        counts = [int(value) for value in text.split(",")]
    except ValueError:
        raise HoldError(f"stage counts are not numbers: {text!r}") from None
    if len(counts) != len(STAGES) or min(counts) < 0:
        raise HoldError(f"stage counts must be three numbers: {text!r}")
    if sum(counts) != total:
        raise HoldError(f"the stage counts {text} add up to {sum(counts)}, not to the layout's {total} buffers")
    return counts


def cell_lines(listing, holds):
    rows = collections.defaultdict(lambda: [0, 0, 0])
    for capture, _, cell, on_hop, _ in listing["hops"]:
        for key in ((cell, capture.rsplit("/", 1)[-1]), ("all", capture.rsplit("/", 1)[-1])):
            rows[key][0] += 1
            rows[key][1] += bool(on_hop)
            rows[key][2] += any(holds[name]["stage"] == "ECO" for name in on_hop)
    lines = ["register to register hops through buffers alone, by launch cell and capture pin",
             f"  {'launch cell':28s} {'pin':>4s} {'hops':>6s} {'buffered':>9s} {'share':>6s} {'ECO':>6s}"]
    for (cell, pin), (count, buffered, eco) in sorted(rows.items(), key=lambda item: (item[0][0] == "all",
                                                                                        -item[1][0], item[0])):
        lines.append(f"  {cell:28s} {pin:>4s} {count:6d} {buffered:9d} {100 * buffered / count:5.1f}% {eco:6d}")
    return lines


def hop_lines(listing, holds, tree):
    # Each hop's clock paths from the last tree cell that both registers
    # share: the derates of the constraints apply to these parts alone.
    registers = {pin.rsplit("/", 1)[0]: (arrival, driver) for pin, _, _, arrival, driver in tree["registers"]}
    arrivals = {entry[0]: entry[3] for entry in tree["buffers"] + tree["gates"]}
    paths = {}

    def path(driver):
        if driver not in paths:
            cells = []
            cell = driver
            while cell != tree["port"]:
                cells.append(cell)
                cell = tree["drivers"][cell]
            paths[driver] = cells
        return paths[driver]

    rows = collections.defaultdict(lambda: [0, 0, 0])
    relations = collections.defaultdict(lambda: [0, 0, 0, []])
    off_tree = 0
    for capture, launch, _, on_hop, _ in listing["hops"]:
        capture, launch = capture.rsplit("/", 1)[0], launch.rsplit("/", 1)[0]
        if capture not in registers or launch not in registers:
            off_tree += 1
            continue
        (capture_arrival, capture_driver), (launch_arrival, launch_driver) = registers[capture], registers[launch]
        if capture_driver == launch_driver:
            divergent = 0.0
            relation = "one driver"
        else:
            launch_path = path(launch_driver)
            capture_path = path(capture_driver)
            shared = set(launch_path)
            common = next((cell for cell in capture_path if cell in shared), None)
            below = [side[side.index(common) - 1] if common else side[-1] for side in (launch_path, capture_path)]
            divergent = launch_arrival - arrivals[below[0]] + capture_arrival - arrivals[below[1]]
            launch_branch = sink_branch(tree, launch_driver)
            capture_branch = sink_branch(tree, capture_driver)
            relation = ("one branch" if launch_branch == capture_branch else
                        "gated and ungated" if launch_branch is None or capture_branch is None else "two gates")
        bin_start = 0 if divergent == 0 else min(int(divergent // 25) * 25, 200) + 0.5
        for table_row in (rows[bin_start], relations[relation]):
            table_row[0] += 1
            table_row[1] += bool(on_hop)
            table_row[2] += any(holds[name]["stage"] == "ECO" for name in on_hop)
        relations[relation][3].append(divergent)
    lines = [f"register to register hops through buffers alone, {tree['corner']} corner clock tree ({tree['path']})",
             f"  hops {len(listing['hops'])}, with a register off the tree {off_tree}",
             "  divergent clock path: the launch and capture clock delays below the last tree cell that they share",
             f"  {'divergent clock path (ps)':28s} {'hops':>6s} {'buffered':>9s} {'share':>6s} {'ECO':>6s}"]
    for bin_start, (count, buffered, eco) in sorted(rows.items()):
        label = "0 (one driver)" if bin_start == 0 else (f"{bin_start - 0.5:.0f} to {bin_start + 24.5:.0f}"
                                                         if bin_start < 200 else "200 and over")
        lines.append(f"  {label:28s} {count:6d} {buffered:9d} {100 * buffered / count:5.1f}% {eco:6d}")
    lines.append(f"  {'clocks of the two registers':28s} {'hops':>6s} {'buffered':>9s} {'share':>6s} {'ECO':>6s} "
                 f"{'mean divergent (ps)':>20s}")
    for relation in ("one driver", "one branch", "gated and ungated", "two gates"):
        if relation in relations:
            count, buffered, eco, values = relations[relation]
            lines.append(f"  {relation:28s} {count:6d} {buffered:9d} {100 * buffered / count:5.1f}% {eco:6d} "
                         f"{statistics.mean(values):20.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cts", help="hold buffer listing of the clock tree stage's layout")
    parser.add_argument("--route", help="listing of the routed layout before the ECO")
    parser.add_argument("--eco", required=True, help="listing of the ECO layout")
    parser.add_argument("--stage-counts", help="buffers inserted at the clock tree, global route and ECO stages, "
                        "from their logs, where the earlier layouts are gone (e.g. 114,67,629)")
    parser.add_argument("--tree", help="clock tree file of the ECO layout, for the launch and capture clocks")
    parser.add_argument("--groups", type=int, default=25, help="endpoint groups listed")
    parser.add_argument("--table", help="file for one line a buffer")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        if bool(arguments.cts) != bool(arguments.route) or bool(arguments.cts) == bool(arguments.stage_counts):
            raise HoldError("give either the listings of the clock tree and route layouts or the stage counts")
        eco = read_listing(arguments.eco)
        holds = eco["holds"]
        if not holds:
            raise HoldError(f"{arguments.eco}: no hold buffer")
        if arguments.cts:
            listings = [read_listing(path) for path in (arguments.cts, arguments.route)] + [eco]
            layouts = [listing["layout"] for listing in listings]
            if len(set(layouts)) != 3:
                raise HoldError(f"the listings do not come from three layouts: {', '.join(layouts)}")
            for name, hold in holds.items():
                hold["stage"] = ("clock tree" if name in listings[0]["holds"] else
                                 "global route" if name in listings[1]["holds"] else "ECO")
            kept = [f"{len(set(listings[index]['holds']) & set(listings[index + 1]['holds']))} of "
                    f"{len(listings[index]['holds'])} {label}"
                    for index, label in ((0, "after the clock tree"), (1, "before the ECO"))]
            source = f"kept from the earlier layouts: {', '.join(kept)}"
        else:
            counts = stage_counts(arguments.stage_counts, len(holds))
            names = sorted(holds, key=lambda name: int(name[4:]))
            for index, name in enumerate(names):
                holds[name]["stage"] = STAGES[0 if index < counts[0] else 1 if index < counts[0] + counts[1] else 2]
            source = (f"stages from the logs' counts {arguments.stage_counts}, taken in the order of the names, "
                      f"which the repair numbers on from stage to stage")
        classify(holds)
        tree = read_tree(arguments.tree) if arguments.tree else None
    except (HoldError, TreeError, OSError, UnicodeDecodeError) as error:
        for path in (arguments.out, arguments.table):
            if path and os.path.exists(path):
                os.remove(path)
        sys.exit(f"hold buffers: {error}")

    stages = collections.Counter(hold["stage"] for hold in holds.values())
    spread = sum(1 for hold in holds.values() if hold["groups"] > 1)
    text = [f"hold buffers of {eco['layout']}: {len(holds)} "
            f"({', '.join(f'{stages[stage]} {stage}' for stage in STAGES)})",
            f"  {source}",
            f"  buffers whose ends lie in more than one group, counted in the group of most ends: {spread}",
            ""]
    columns = list(STAGES) + ["all"]
    text += table("endpoint pin", by_stage(holds, "pin"), columns) + [""]
    text += table("launch", by_stage(holds, "launch_kind"), columns) + [""]
    text += table("unit", by_stage(holds, "unit"), columns) + [""]
    text += table("endpoint group", by_stage(holds, "group"), columns, arguments.groups)
    text += [""] + cell_lines(eco, holds)
    if tree:
        text += [""] + hop_lines(eco, holds, tree)
    print("\n".join(text))

    if arguments.table:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
        with open(arguments.table, "w") as handle:
            handle.write("buffer\tcell\tstage\tgroup\tpin\tlaunch_kind\tlaunch\tends\n")
            for name, hold in sorted(holds.items(), key=lambda item: int(item[0][4:])):
                handle.write(f"{name}\t{hold['master']}\t{hold['stage']}\t{hold['group']}\t{hold['pin']}\t"
                             f"{hold['launch_kind']}\t{hold['launch']}\t{len(hold['endpoints'])}\n")
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
