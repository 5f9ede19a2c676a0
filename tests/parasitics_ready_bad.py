#!/usr/bin/env python3
"""Each broken copy of a sign-off timing run must stop the ECO; the sound
copy must not."""

import hashlib
import json
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "parasitics_ready.py")


def make_run(root, name, layout, verdict="FAIL", parasitics="pass", slack="fail",
             spefs=("SS", "FF"), report=True, hash_of=None):
    run = os.path.join(root, name)
    os.makedirs(os.path.join(run, "parasitics"))
    for corner in spefs:
        with open(os.path.join(run, "parasitics", f"{corner}.spef"), "w") as handle:
            handle.write('*SPEF "ieee 1481-1999"\n')
    if report:
        with open(hash_of or layout, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        checks = {"parasitics": {"status": parasitics}, "slack": {"status": slack}}
        body = {"verdict": verdict, "checks": checks, "inputs": {os.path.relpath(layout, root): digest}}
        with open(os.path.join(run, "report.json"), "w") as handle:
            json.dump(body, handle)
    return run


def verdict(run, layout, root):
    result = subprocess.run([sys.executable, SCRIPT, "--run", run, "--layout", layout, "--root", root],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def main():
    with tempfile.TemporaryDirectory() as root:
        layout = os.path.join(root, "dru_final.def")
        with open(layout, "w") as handle:
            handle.write("DESIGN dru ;\nEND DESIGN\n")
        other = os.path.join(root, "other.def")
        with open(other, "w") as handle:
            handle.write("DESIGN dru ;\nCOMPONENTS 1 ;\nEND DESIGN\n")

        sound = [make_run(root, "timing_fail", layout), make_run(root, "timing_pass", layout, verdict="PARTIAL", slack="pass")]
        broken = {
            "no report (the run crashed)": make_run(root, "crashed", layout, report=False),
            "verdict ERROR": make_run(root, "error", layout, verdict="ERROR"),
            "parasitics failed": make_run(root, "extraction", layout, parasitics="fail"),
            "slack could not run": make_run(root, "slack_error", layout, slack="error"),
            "another layout": make_run(root, "stale", layout, hash_of=other),
            "no fast-corner SPEF": make_run(root, "no_ff", layout, spefs=("SS",)),
        }

        failed = False
        for run in sound:
            code, text = verdict(run, layout, root)
            print(f"{os.path.basename(run)}: {'passed' if code == 0 else 'FAILED'}: {text}")
            failed |= code != 0
        for what, run in broken.items():
            code, text = verdict(run, layout, root)
            caught = code != 0 and "FAIL" in text
            print(f"{what}: {'caught' if caught else 'NOT CAUGHT'}")
            failed |= not caught
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
