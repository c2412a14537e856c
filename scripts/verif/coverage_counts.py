#!/usr/bin/env python3
"""Finds the coverage counts of every case of a set that is meant to pass."""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

import run_cases  # noqa: E402

SETS = {"short": run_cases.SHORT}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", help="case folders as run_cases.py wrote them")
    parser.add_argument("--set", choices=sorted(SETS), default="short")
    parser.add_argument("--output", help="file to list the count files in, one a line")
    parser.add_argument("--names", action="store_true", help="print the names of the cases meant to pass")
    arguments = parser.parse_args()

    cases = SETS[arguments.set]
    passing = [case.name for case in cases if case.expect is None]
    failing = [case.name for case in cases if case.expect is not None]
    if not passing:
        print(f"coverage counts: no case of the {arguments.set} set is meant to pass")
        return 2
    if arguments.names:
        print("\n".join(passing))
        return 0
    if not arguments.folder or not os.path.isdir(arguments.folder):
        print(f"coverage counts: case folder {arguments.folder} is missing")
        return 2

    # A case that must fail stops before Verilator writes its counts, so
    # only the cases meant to pass are required, and each of them is.
    found, missing = [], []
    for name in passing:
        path = os.path.join(arguments.folder, name, "coverage.dat")
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            found.append(path)
        else:
            missing.append(name)
    for name in failing:
        if os.path.exists(os.path.join(arguments.folder, name, "coverage.dat")):
            print(f"coverage counts: {name} must fail but wrote counts, which are left out")
    for name in missing:
        print(f"coverage counts: FAIL no counts from {name}")
    print(f"coverage counts: {len(found)} of {len(passing)} cases meant to pass, "
          f"{len(failing)} cases that must fail not counted")
    if missing:
        return 1

    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(found) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
