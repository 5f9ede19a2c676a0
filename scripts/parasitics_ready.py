#!/usr/bin/env python3
"""Tell whether a sign-off timing run can hand its parasitics to the ECO.

The run must have finished with a report, extracted the parasitics of the
very layout given (its recorded input hash equals the file's), and judged
nothing but slack as a failure. A missing or unreadable report, a crash, a
verdict of ERROR or another layout all stop the ECO.
"""

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def problems(run, layout, root, corners):
    found = []
    report_path = os.path.join(run, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"no readable report: {error}"]

    verdict = report.get("verdict")
    if verdict not in ("PARTIAL", "FAIL"):
        found.append(f"verdict {verdict!r}, expected PARTIAL or a timing FAIL")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "parasitics" not in checks:
        found.append("the report has no parasitics check")
        checks = checks if isinstance(checks, dict) else {}
    for name, check in checks.items():
        status = check.get("status") if isinstance(check, dict) else None
        if name == "slack" and status in ("pass", "fail"):
            continue
        if status != "pass":
            found.append(f"check {name}: {status}")
    if "slack" not in checks:
        found.append("the report has no slack check")

    inputs = report.get("inputs") or {}
    key = os.path.relpath(os.path.abspath(layout), os.path.abspath(root))
    if key not in inputs:
        found.append(f"the run did not read {key}")
    elif not os.path.exists(layout):
        found.append(f"{layout} is missing")
    elif inputs[key] != sha256(layout):
        found.append(f"the run read another {key} than the one now there")

    for corner in corners:
        spef = os.path.join(run, "parasitics", f"{corner}.spef")
        if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
            found.append(f"no parasitics at {spef}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--layout", required=True, help="the DEF of the database that the ECO edits")
    parser.add_argument("--root", default=".", help="the project's root, against which the run names its inputs")
    parser.add_argument("--corner", action="append", default=None, help="parasitic corners needed (default SS and FF)")
    args = parser.parse_args()

    found = problems(args.run, args.layout, args.root, args.corner or ["SS", "FF"])
    for problem in found:
        print(f"FAIL parasitics for the ECO: {problem}")
    if found:
        return 1
    print(f"PASS parasitics for the ECO: {args.run} extracted {args.layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
