#!/usr/bin/env python3
"""Broken copies of a routed DEF that scripts/check_targets.py must fail."""

import argparse
import subprocess
import sys


def copy(source, target, change):
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                line = change(line)
            writer.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = [word for word in arguments.check if word != "--"]

    # every RVT cell relabelled SLVT; the logic and the repair buffers, or the
    # rebuffer cells alone, renamed hold buffers
    broken = {
        "slvt": (lambda line: line.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL "), "FAIL SLVT share"),
        "hold": (lambda line: line.replace("- rebuffer", "- holdrebuffer").replace("- remap", "- holdremap")
                 .replace("- load_slew", "- holdload_slew").replace("- _", "- hold_"), "FAIL hold buffers"),
        "hold_count": (lambda line: line.replace("- rebuffer", "- holdrebuffer"), "FAIL hold buffer count"),
    }
    missed = 0
    for name, (change, expected) in broken.items():
        target = f"{arguments.work}/{name}.def"
        subprocess.run(["mkdir", "-p", arguments.work], check=True)
        copy(arguments.def_path, target, change)
        result = subprocess.run(command + ["--def", target], capture_output=True, text=True)
        caught = result.returncode == 1 and expected in result.stdout
        print(f"{name}: {'caught' if caught else 'NOT CAUGHT'}")
        print(result.stdout.strip())
        missed += not caught
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
