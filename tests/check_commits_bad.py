#!/usr/bin/env python3
"""A commit that mixes tools/ with another file must fail the commit check."""
import os
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_commits.py")


def run(folder, *command):
    subprocess.run(command, cwd=folder, check=True, capture_output=True)


def commit(folder, files, message):
    for name in files:
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "a") as handle:
            handle.write(message + "\n")
    run(folder, "git", "add", "-A")
    run(folder, "git", "-c", "user.name=check", "-c", "user.email=check@localhost", "commit", "-q", "-m", message)


def main():
    with tempfile.TemporaryDirectory() as folder:
        run(folder, "git", "init", "-q")
        commit(folder, ["README.rst"], "base")
        base = subprocess.run(["git", "-C", folder, "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
        commit(folder, ["tools/tools.mk"], "tools alone")
        commit(folder, ["flow/config.mk"], "flow alone")

        # a branch of a tools commit and a flow commit, merged without conflict
        run(folder, "git", "checkout", "-q", "-b", "side")
        commit(folder, ["tools/synth.tcl"], "tools on the branch")
        commit(folder, ["rtl/dru.sv"], "rtl on the branch")
        run(folder, "git", "checkout", "-q", "-")
        commit(folder, ["flow/floorplan.tcl"], "flow beside the branch")
        run(folder, "git", "-c", "user.name=check", "-c", "user.email=check@localhost",
            "merge", "-q", "--no-edit", "side")
        good = subprocess.run([sys.executable, CHECK, "--since", base, "--repository", folder])

        # a merge whose own change mixes them
        run(folder, "git", "checkout", "-q", "-b", "other", "HEAD~1")
        commit(folder, ["docs.rst"], "docs on another branch")
        run(folder, "git", "checkout", "-q", "-")
        run(folder, "git", "-c", "user.name=check", "-c", "user.email=check@localhost",
            "merge", "-q", "--no-commit", "other")
        for name in ("tools/tools.mk", "Makefile"):
            with open(os.path.join(folder, name), "a") as handle:
                handle.write("edited in the merge\n")
        commit(folder, [], "merge with tools and the Makefile")
        bad_merge = subprocess.run([sys.executable, CHECK, "--since", base, "--repository", folder])
        run(folder, "git", "reset", "-q", "--hard", "HEAD~1")

        commit(folder, ["tools/README.rst", "Makefile"], "tools and the Makefile")
        bad = subprocess.run([sys.executable, CHECK, "--since", base, "--repository", folder])
    if good.returncode != 0:
        print("check_commits_bad: the clean history failed")
        return 1
    if bad_merge.returncode == 0:
        print("check_commits_bad: the mixed merge was not caught")
        return 1
    if bad.returncode == 0:
        print("check_commits_bad: the mixed commit was not caught")
        return 1
    print("check_commits_bad: the mixed merge and the mixed commit were caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
