#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ["func", "bist", "tap", "shift", "capture"]
CORNERS = ["SS", "FF"]
CHECKS = [("setup", "max"), ("hold", "min")]
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time"]
NUMBER = re.compile(r"-?\d+(\.\d+)?")
# The reports carry four decimals of the run's own figures, which have six.
ROUNDING_NS = 0.00006


class ReportError(Exception):
    pass


def columns(header, where):
    if not header.startswith("Fanout") or not header.rstrip().endswith("Description"):
        raise ReportError(f"{where}: unexpected column header")
    edges = []
    for name in COLUMNS:
        match = re.search(rf"\b{name}\b", header)
        if not match:
            raise ReportError(f"{where}: no {name} column")
        edges.append(match.end())
    return edges


def point(line, edges, where):
    fields = {}
    start = 0
    for name, end in zip(COLUMNS, edges):
        text = line[start:end].strip()
        if text and not NUMBER.fullmatch(text):
            raise ReportError(f"{where}: {name} is not a number: {line.strip()}")
        fields[name] = float(text) if text else None
        start = end
    rest = line[start:]
    match = re.fullmatch(r" ([v^ ]) (\S.*)", rest)
    if not match or fields["Time"] is None:
        raise ReportError(f"{where}: unparsed point: {line.strip()}")
    fields["edge"] = match.group(1).strip()
    fields["point"] = match.group(2).strip()
    return fields


def read_report(path, side):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    paths = []
    at = 0

    def where():
        return f"{path}:{at + 1}"

    def take(pattern, what):
        nonlocal at
        if at >= len(lines):
            raise ReportError(f"{path} ends before {what}")
        match = re.fullmatch(pattern, lines[at])
        if not match:
            raise ReportError(f"{where()}: expected {what}: {lines[at].strip()}")
        at += 1
        return match

    def described(label):
        match = take(rf"{label}: (\S+)(?: \((.*)\))?", label.lower())
        name = match.group(1)
        kind = match.group(2) or ""
        if at < len(lines) and re.fullmatch(r"\s+\(.*\)", lines[at]):
            kind = lines[at].strip()[1:-1]
            take(r"\s+\(.*\)", "description")
        return name, kind

    while at < len(lines):
        line = lines[at]
        if not line.strip() or re.match(r"\[(WARNING|INFO) ", line):
            at += 1
            continue
        if not line.startswith("Startpoint:"):
            raise ReportError(f"{where()}: unparsed line outside a path: {line.strip()}")
        start = described("Startpoint")
        end = described("Endpoint")
        group = take(r"Path Group: (\S.*)", "path group").group(1)
        kind = take(r"Path Type: (\S+)", "path type").group(1)
        if kind != side:
            raise ReportError(f"{where()}: a {kind} path in a report of {side} paths")
        take(r"", "blank line")
        edges = columns(lines[at] if at < len(lines) else "", where())
        at += 1
        take(r"-+", "rule")

        halves = {"arrival": [], "required": []}
        for half in ("arrival", "required"):
            while True:
                if at >= len(lines):
                    raise ReportError(f"{path} ends inside a path to {end[0]}")
                line = lines[at]
                total = re.fullmatch(rf"\s+(-?\d+\.\d+)\s+data {half} time", line)
                if total:
                    halves[half + " time"] = float(total.group(1))
                    at += 1
                    break
                halves[half].append(point(line, edges, where()))
                at += 1
            if half == "arrival":
                take(r"", "blank line")
        take(r"-+", "rule")
        required = float(take(r"\s+(-?\d+\.\d+)\s+data required time", "required time").group(1))
        arrival = float(take(r"\s+(-?\d+\.\d+)\s+data arrival time", "arrival time").group(1))
        take(r"-+", "rule")
        slack_match = take(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", "slack")
        slack = float(slack_match.group(1))
        if required != halves["required time"] or -arrival != halves["arrival time"]:
            raise ReportError(f"{where()}: the totals differ from the path's own times")
        expected = required + arrival if side == "max" else -(required + arrival)
        if abs(expected - slack) > 0.00015:
            raise ReportError(f"{where()}: slack {slack} is not required less arrival ({expected:.4f})")
        paths.append({"start": start, "end": end, "group": group, "slack": slack, "state": slack_match.group(2),
                      "arrival": halves["arrival"], "required": halves["required"],
                      "arrival time": halves["arrival time"], "required time": halves["required time"]})
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def run_summary(run, label):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    layouts = [f"{name} sha256 {digest[:12]}" for name, digest in sorted(report.get("inputs", {}).items())
               if name.endswith(".def")]
    bars = ", release bars" if report.get("release") else ""
    text = (f"# generated by scripts/worst_paths.py from the sign-off run {label}: signoff {report.get('version')}, "
            f"{report.get('name')}, verdict {report.get('verdict')}{bars}")
    if layouts:
        text += f", layout {'; '.join(layouts)}"
    return text, report.get("figures", {})


def format_path(mode, corner, check, path):
    lines = [f"{check} {mode} {corner}: slack {path['slack']:.4f} ns ({path['state']}), path group {path['group']}"]
    for label, (name, kind) in (("Startpoint", path["start"]), ("Endpoint", path["end"])):
        lines.append(f"  {label + ':':12}{name}" + (f" ({kind})" if kind else ""))
    lines.append(f"  {'Delay':>9} {'Time':>9}    Point")
    for half in ("arrival", "required"):
        for entry in path[half]:
            delay = f"{entry['Delay']:9.4f}" if entry["Delay"] is not None else " " * 9
            lines.append(f"  {delay} {entry['Time']:9.4f} {entry['edge'] or ' '}  {entry['point']}")
        lines.append(f"  {'':9} {path[half + ' time']:9.4f}    data {half} time")
    lines.append(f"  {'':9} {path['slack']:9.4f}    slack")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--label")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        first, figures = run_summary(arguments.run, arguments.label or arguments.run)
        worst = {}
        for mode in MODES:
            for corner in CORNERS:
                for check, side in CHECKS:
                    report = os.path.join(arguments.run, "timing", mode, corner, f"{check}.rpt")
                    paths = read_report(report, side)
                    path = min(paths, key=lambda entry: entry["slack"])
                    figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                    if figure is None:
                        raise ReportError(f"the run records no {check} slack for {mode} at {corner}")
                    if abs(figure - path["slack"]) > ROUNDING_NS:
                        raise ReportError(f"{report}: worst slack {path['slack']} against the run's {figure} ns")
                    worst[mode, corner, check] = path
    except (ReportError, OSError, ValueError) as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        sys.exit(f"worst paths: {error}")

    text = [first, "# times in ns, as the reports give them", "", f"{'mode':9}{'corner':8}{'check':7}{'slack ns':>9}  endpoint"]
    for mode in MODES:
        for corner in CORNERS:
            for check, side in CHECKS:
                path = worst[mode, corner, check]
                text.append(f"{mode:9}{corner:8}{check:7}{path['slack']:9.4f}  {path['end'][0]}")
    for mode in MODES:
        for corner in CORNERS:
            for check, side in CHECKS:
                text += ["", format_path(mode, corner, check, worst[mode, corner, check])]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"worst paths of {len(MODES)} modes at {', '.join(CORNERS)} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
