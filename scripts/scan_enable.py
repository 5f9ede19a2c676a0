#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

CORNERS = [("SS", "slow"), ("FF", "fast")]
KINDS = {"scan_flop": "scan flop SE", "clock_gate": "clock gate SE"}
SESSION_SECONDS = 900


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# the run must have extracted this very layout
def run_inputs(run, layout):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"no readable report of the sign-off run: {error}")
    # A run of the slack check alone extracts too, without a check of its own.
    checks = report.get("checks") or {}
    if "parasitics" in checks:
        status = (checks["parasitics"] or {}).get("status")
        if status != "pass":
            raise CheckError(f"{path}: parasitics check {status!r}, not pass")
    elif (checks.get("slack") or {}).get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: neither a parasitics check nor a finished slack check")
    if not os.path.isfile(layout):
        raise CheckError(f"{layout} is missing")
    digest = sha256(layout)
    read = [name for name, value in (report.get("inputs") or {}).items() if name.endswith(".def") and value == digest]
    if not read:
        raise CheckError(f"the sign-off run {run} did not read this layout ({layout}, sha256 {digest[:12]})")
    spefs = {}
    for corner, _ in CORNERS:
        spef = os.path.join(run, "parasitics", f"{corner}.spef")
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            raise CheckError(f"no parasitics at {spef}")
        spefs[corner] = spef
    return report, read[0], digest, spefs


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def group_body(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:at]
    raise CheckError("unbalanced braces")


def top_level(body):
    depth = 0
    kept = []
    for char in body:
        if char == "}":
            depth -= 1
        if depth == 0:
            kept.append(char)
        if char == "{":
            depth += 1
    return "".join(kept)


def time_scale(text, path):
    match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not match:
        raise CheckError(f"{path}: no time_unit of 1ps or 1ns")
    return 0.001 if match.group(1) == "ps" else 1.0


# max_transition of pin SE of each cell, in ns, from the pin or the library default
def transition_limits(libraries, cells):
    limits = {}
    for path in libraries:
        text = liberty_text(path)
        scale = None
        for cell in cells - set(limits):
            match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*{{", text)
            if not match:
                continue
            scale = scale or time_scale(text, path)
            body = group_body(text, match.end() - 1)
            pin = re.search(r"\bpin\s*\(\s*\"?SE\"?\s*\)\s*{", body)
            if not pin:
                raise CheckError(f"{path}: cell {cell} has no pin SE")
            own = re.search(r"\bmax_transition\s*:\s*([\d.]+)\s*;", top_level(group_body(body, pin.end() - 1)))
            if own:
                limits[cell] = (float(own.group(1)) * scale, f"{os.path.basename(path)} pin SE")
                continue
            default = re.search(r"\bdefault_max_transition\s*:\s*([\d.]+)\s*;", text)
            if not default:
                raise CheckError(f"{path}: no max_transition for {cell}/SE and no default")
            limits[cell] = (float(default.group(1)) * scale, f"{os.path.basename(path)} default")
    missing = cells - set(limits)
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(sorted(missing))}")
    return limits


def run_session(timer, script, environment, log):
    command = shlex.split(timer) + [script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"timer session failed: {error}")
    if result.returncode != 0:
        raise CheckError(f"timer session exited {result.returncode}, see {log}")


def read_session(path, corner):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    found = {"targets": {}, "max": {}, "min": {}, "unannotated": [], "no_pin": [], "port": None, "cone": None}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            try:
                kind = fields[0]
                if ended:
                    raise CheckError(f"{where}: line after the end")
                if kind == "corner":
                    if fields[1] != corner:
                        raise CheckError(f"{where}: corner {fields[1]}, expected {corner}")
                elif kind == "port":
                    found["port"] = (fields[1], fields[2])
                elif kind == "target" and len(fields) == 6:
                    found["targets"][fields[1]] = {"kind": fields[2], "cell": fields[3], "slew": float(fields[4])}
                elif kind in ("max", "min") and len(fields) == 7:
                    found[kind][fields[1]] = {"arrival": float(fields[2]), "delay": float(fields[3]),
                                              "slack": float(fields[4]), "role": fields[5], "start": fields[6]}
                elif kind == "unannotated" and len(fields) == 2:
                    found["unannotated"].append(fields[1])
                elif kind == "no_pin" and len(fields) == 3:
                    found["no_pin"].append(fields[1])
                elif kind == "cone" and len(fields) == 2:
                    found["cone"] = int(fields[1])
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise CheckError(f"{where}: unparsed line: {line.strip()}")
            except (IndexError, ValueError):
                raise CheckError(f"{where}: unparsed line: {line.strip()}")
    if not ended:
        raise CheckError(f"{path} ends before its end line")
    if found["port"] is None or found["cone"] is None:
        raise CheckError(f"{path} has no port or cone line")
    return found


def worst(entries, key, highest):
    pick = max if highest else min
    return pick(entries.items(), key=lambda item: item[1][key])


def judge(corner, found, limits, port):
    problems = []
    name, value = found["port"]
    if name != port:
        problems.append(f"{corner}: the session timed port {name}, not {port}")
    if value in ("0", "1"):
        problems.append(f"{corner}: {port} holds {value} by case analysis or a tie")
    for pin in found["no_pin"]:
        problems.append(f"{corner}: {pin} has no pin SE")
    for net in found["unannotated"]:
        problems.append(f"{corner}: driver {net} in the cone of {port} has no parasitics")
    targets = found["targets"]
    if not targets:
        problems.append(f"{corner}: the layout has no scan enable or clock-gate test enable")
    for side, check in (("max", "setup"), ("min", "hold")):
        missed = {}
        for pin, path in found[side].items():
            if pin not in targets:
                continue
            if path["start"] != port:
                problems.append(f"{corner}: the {side} path to {pin} starts at {path['start']}")
            if path["slack"] < 0:
                missed[pin] = path
        if missed:
            pin, path = worst(missed, "slack", False)
            problems.append(f"{corner}: negative {check} slack {path['slack']:.4f} ns at {pin} ({path['role']}), "
                            f"{len(missed)} pins negative")
    reached = [pin for pin in targets if pin in found["max"] and pin in found["min"]]
    if not reached:
        problems.append(f"{corner}: {port} reaches no scan enable or clock-gate test enable")
    unreached = sorted(set(targets) - set(reached))
    if unreached:
        listed = ", ".join(unreached[:5]) + (f" and {len(unreached) - 5} more" if len(unreached) > 5 else "")
        problems.append(f"{corner}: {len(unreached)} of {len(targets)} enable pins not reached from {port}: {listed}")
    over = {pin: target for pin, target in targets.items() if target["slew"] > limits[target["cell"]][0]}
    if over:
        pin, target = worst(over, "slew", True)
        problems.append(f"{corner}: slew {target['slew']:.4f} ns at {pin} ({target['cell']}) over max_transition "
                        f"{limits[target['cell']][0]:.4f} ns, {len(over)} pins over")
    return problems, reached


def summary_rows(corner, found, reached, limits):
    rows = []
    for kind, label in KINDS.items():
        pins = [pin for pin in reached if found["targets"][pin]["kind"] == kind]
        total = sum(1 for target in found["targets"].values() if target["kind"] == kind)
        if not pins:
            rows.append((corner, label, f"0/{total}", None))
            continue
        late = {pin: found["max"][pin] for pin in pins}
        early = {pin: found["min"][pin] for pin in pins}
        slews = {pin: found["targets"][pin] for pin in pins}
        slew_pin, slew = worst(slews, "slew", True)
        figures = {
            "late": worst(late, "arrival", True),
            "setup": worst(late, "slack", False),
            "early": worst(early, "arrival", False),
            "hold": worst(early, "slack", False),
            "slew": (slew_pin, slew, limits[slew["cell"]][0]),
        }
        rows.append((corner, label, f"{len(pins)}/{total}", figures))
    return rows


def format_report(header, rows):
    text = header + ["", f"{'corner':7}{'pins':16}{'reached':>12}{'late ns':>9}{'setup ns':>10}{'early ns':>10}"
                         f"{'hold ns':>9}{'slew ns':>9}{'limit ns':>10}"]
    for corner, label, count, figures in rows:
        if figures is None:
            text.append(f"{corner:7}{label:16}{count:>12}")
            continue
        text.append(f"{corner:7}{label:16}{count:>12}{figures['late'][1]['arrival']:9.4f}{figures['setup'][1]['slack']:10.4f}"
                    f"{figures['early'][1]['arrival']:10.4f}{figures['hold'][1]['slack']:9.4f}"
                    f"{figures['slew'][1]['slew']:9.4f}{figures['slew'][2]:10.4f}")
    text.append("")
    for corner, label, count, figures in rows:
        if figures is None:
            continue
        text.append(f"{corner} {label}:")
        late_pin, late = figures["late"]
        text.append(f"  {'latest arrival':18}{late['arrival']:.4f} ns ({late['delay']:.4f} ns from the port pin) at {late_pin}")
        setup_pin, setup = figures["setup"]
        text.append(f"  {'setup slack':18}{setup['slack']:.4f} ns at {setup_pin}")
        early_pin, early = figures["early"]
        text.append(f"  {'earliest arrival':18}{early['arrival']:.4f} ns ({early['delay']:.4f} ns from the port pin) at {early_pin}")
        hold_pin, hold = figures["hold"]
        text.append(f"  {'hold slack':18}{hold['slack']:.4f} ns at {hold_pin}")
        slew_pin, slew, limit = figures["slew"]
        text.append(f"  {'worst slew':18}{slew['slew']:.4f} ns at {slew_pin} ({slew['cell']}, max_transition {limit:.4f} ns)")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off timing run of the layout, with parasitics/")
    parser.add_argument("--label", help="name of the run in the report")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", required=True, help="the capture mode's constraints")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-liberty", nargs="+", required=True)
    parser.add_argument("--fast-liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the router's timer")
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    libraries = {"SS": arguments.slow_liberty, "FF": arguments.fast_liberty}

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    problems = []
    rows = []
    notes = []
    try:
        report, layout_key, digest, spefs = run_inputs(arguments.run, arguments.layout)
        for path in [arguments.sdc, arguments.script] + arguments.lef + arguments.macro_liberty + \
                libraries["SS"] + libraries["FF"]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        os.makedirs(arguments.work, exist_ok=True)
        for corner, role in CORNERS:
            out = os.path.join(arguments.work, f"{corner}.tsv")
            if os.path.exists(out):
                os.remove(out)
            environment = dict(os.environ)
            environment.update({
                "SCAN_ENABLE_LEF": " ".join(os.path.abspath(path) for path in arguments.lef),
                "SCAN_ENABLE_LIBERTY": " ".join(os.path.abspath(path) for path in libraries[corner] + arguments.macro_liberty),
                "SCAN_ENABLE_DEF": os.path.abspath(arguments.layout),
                "SCAN_ENABLE_SPEF": os.path.abspath(spefs[corner]),
                "SCAN_ENABLE_SDC": os.path.abspath(arguments.sdc),
                "SCAN_ENABLE_CORNER": corner,
                "SCAN_ENABLE_ROLE": role,
                "SCAN_ENABLE_PORT": arguments.port,
                "SCAN_ENABLE_OUT": os.path.abspath(out),
            })
            run_session(arguments.timer, os.path.abspath(arguments.script), environment,
                        os.path.join(arguments.work, f"{corner}.log"))
            found = read_session(out, corner)
            cells = {target["cell"] for target in found["targets"].values()}
            limits = transition_limits(libraries[corner], cells)
            found_problems, reached = judge(corner, found, limits, arguments.port)
            problems += found_problems
            rows += summary_rows(corner, found, reached, limits)
            others = len((set(found["max"]) | set(found["min"])) - set(found["targets"]))
            if others:
                notes.append(f"{corner}: {others} other endpoints reached from {arguments.port}, not judged here")
    except CheckError as error:
        print(f"FAIL scan enable: {error}")
        return 1

    label = arguments.label or arguments.run
    header = [f"# generated by scripts/scan_enable.py: {arguments.port} to every scan enable and clock-gate test enable "
              f"in the capture mode ({arguments.sdc})",
              f"# layout {layout_key} (sha256 {digest[:12]}) with the parasitics of the sign-off run {label}, "
              f"signoff {report.get('version')}, verdict {report.get('verdict')}",
              "# arrival times as the timer gives them, with the port budget and the clock's mean arrival"]
    text = format_report(header, rows)
    text += [""] + [f"note: {note}" for note in notes] + [f"FAIL {problem}" for problem in problems]
    text.append(f"{'FAIL' if problems else 'PASS'} scan enable: {len(problems)} findings")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
