#!/usr/bin/env python3
"""Every commit in a range that touches tools/ touches nothing else."""
import argparse
import subprocess
import sys


def git(repository, *arguments):
    result = subprocess.run(["git", "-C", repository, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_commits: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--since", required=True, help="the last commit before the range")
    parser.add_argument("--repository", default=".")
    arguments = parser.parse_args()

    commits = git(arguments.repository, "rev-list", "--reverse", f"{arguments.since}..HEAD").split()
    failures = 0
    for commit in commits:
        # A merge counts by what it changes against every parent, so that a
        # branch's own commits, checked one by one, are not counted twice.
        paths = git(arguments.repository, "diff-tree", "--no-commit-id", "--name-only", "-r", "--cc", commit).split()
        tools = [path for path in paths if path.startswith("tools/")]
        others = [path for path in paths if not path.startswith("tools/")]
        subject = git(arguments.repository, "log", "-1", "--format=%s", commit).strip()
        if tools and others:
            failures += 1
            print(f"FAIL {commit[:7]} {subject}: tools/ with {', '.join(others[:5])}")
        elif tools:
            print(f"PASS {commit[:7]} {subject}: tools/ only")
    print(f"{len(commits)} commits since {arguments.since[:7]}, {failures} mixing tools/ with other files")
    return 1 if failures or not commits else 0


if __name__ == "__main__":
    sys.exit(main())
