#!/usr/bin/env python3
import argparse
import csv
import sys

# The requirements let the bypass mode grow the flow-state engine and the
# lanes by a tenth at most. The engine is compared alone and the lanes as
# the sum of their four rows.
GROUPS = (
    ("Flow-state engine", ("Flow-state engine and cache",)),
    ("Lanes 0 to 3", ("Lane 0", "Lane 1", "Lane 2", "Lane 3")),
)
COLUMNS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
LIMIT_NUMERATOR, LIMIT_DENOMINATOR = 11, 10


class TableError(Exception):
    pass


def load(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    with stream:
        rows = list(csv.reader(stream))
    if not rows:
        raise TableError(f"{path}: empty")
    header = rows[0]
    if not header or header[0] != "unit":
        raise TableError(f"{path}: line 1 is not a header beginning with 'unit'")
    for column in COLUMNS:
        if column not in header:
            raise TableError(f"{path}: no column {column}")
    units = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != len(header):
            raise TableError(f"{path}: line {number} has {len(row)} fields, the header {len(header)}")
        unit = row[0]
        if unit in units:
            raise TableError(f"{path}: line {number} repeats unit {unit!r}")
        counts = {}
        for column, text in zip(header[1:], row[1:]):
            try:
                counts[column] = int(text)
            except ValueError:
                raise TableError(f"{path}: line {number}, {column} of {unit!r} is not a count: {text!r}")
            if counts[column] < 0:
                raise TableError(f"{path}: line {number}, {column} of {unit!r} is negative")
        units[unit] = counts
    return units


def group_counts(units, path, members):
    counts = dict.fromkeys(COLUMNS, 0)
    for unit in members:
        if unit not in units:
            raise TableError(f"{path}: no unit {unit!r}")
        for column in COLUMNS:
            counts[column] += units[unit][column]
    return counts


def main():
    parser = argparse.ArgumentParser(description="Growth of the flow-state engine and the four lanes against "
                                                 "the per-unit baseline, each column at most a tenth")
    parser.add_argument("baseline", help="baseline CSV of unit_utilization.py")
    parser.add_argument("new", help="CSV of unit_utilization.py to compare")
    arguments = parser.parse_args()

    try:
        baseline = load(arguments.baseline)
        new = load(arguments.new)
        pairs = [(name, group_counts(baseline, arguments.baseline, members),
                  group_counts(new, arguments.new, members)) for name, members in GROUPS]
    except TableError as error:
        print(f"growth_check: FAIL {error}")
        return 1

    print(f"growth_check: {arguments.new} against {arguments.baseline}")
    print(f"{'Group':20s} {'Column':14s} {'Baseline':>9s} {'New':>9s} {'Growth':>10s} {'Limit':>10s}  Result")
    failures = []
    for name, old_counts, new_counts in pairs:
        for column in COLUMNS:
            old, now = old_counts[column], new_counts[column]
            growth = f"{100 * (now - old) / old:+.2f} %" if old else ("0.00 %" if now == 0 else "new")
            limit = old * LIMIT_NUMERATOR / LIMIT_DENOMINATOR
            over = now * LIMIT_DENOMINATOR > old * LIMIT_NUMERATOR
            print(f"{name:20s} {column:14s} {old:9d} {now:9d} {growth:>10s} {limit:10.1f}  {'FAIL' if over else 'ok'}")
            if over:
                failures.append(f"{name} {column} is {now} against a baseline of {old}, "
                                f"above the limit of {limit:.1f} ({growth})")

    for failure in failures:
        print(f"growth_check: FAIL {failure}")
    if failures:
        return 1
    print("growth_check: every column within a tenth of its baseline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
