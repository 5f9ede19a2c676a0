#!/usr/bin/env python3
"""Each broken copy of a DRC run must fail the window count; the sound one
must pass and be placed in the right window."""

import json
import os
import subprocess
import sys
import tempfile

import klayout.db as kdb

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "drc_windows.py")


def make_run(root, name, markers=0, status="pass", report=True, shapes=True, at=(93.0, 33.0), windows=325):
    run = os.path.join(root, name)
    os.makedirs(os.path.join(run, "drc"))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dru")
    layer = layout.layer(2, 0)
    if shapes:
        x, y = at
        for step in range(20):
            top.shapes(layer).insert(kdb.DBox(x - 4 + 0.4 * step, y - 4, x - 3.8 + 0.4 * step, y + 4))
    else:
        top.shapes(layout.layer(3, 0)).insert(kdb.DBox(0, 0, 1, 1))
    layout.write(os.path.join(run, "drc", "window0.gds"))
    if report:
        notes = [f"the deck ran on 1 of the die's {windows} windows"] if windows else []
        body = {"checks": {"drc": {"status": status, "figures": {"drc_violations": {"value": markers}},
                                   "notes": notes}}}
        with open(os.path.join(run, "report.json"), "w") as handle:
            json.dump(body, handle)
    return run


def run_check(*runs, die=("--die", "246.996x125.280")):
    result = subprocess.run([sys.executable, SCRIPT, *die, *runs], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failed = False
    with tempfile.TemporaryDirectory() as root:
        code, text = run_check(make_run(root, "sound"))
        placed = "not judged" in text and " 9,3 " not in text + " "
        print(f"sound run: {'passed' if code == 0 and placed else 'FAILED'}")
        failed |= code != 0 or not placed
        broken = {
            "judged markers": make_run(root, "markers", markers=3, status="fail"),
            "no report": make_run(root, "no_report", report=False),
            "window without the layer": make_run(root, "empty", shapes=False),
        }
        for what, run in broken.items():
            code, text = run_check(run)
            print(f"{what}: {'caught' if code != 0 else 'NOT CAUGHT'}")
            failed |= code == 0
        for what, run, die in (("no window count in the notes", make_run(root, "no_count", windows=0), ("--die", "246.996x125.280")),
                               ("no die size", make_run(root, "no_die"), ())):
            code, text = run_check(run, die=die)
            print(f"{what}: {'caught' if code != 0 else 'NOT CAUGHT'}")
            failed |= code == 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
