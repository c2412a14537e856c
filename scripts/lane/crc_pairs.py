#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from itertools import combinations

POLY = 0xEDB88320
DATA_TERMS = 96
INPUTS = 128
PAIRS_PER_LINE = 9

COUNT_PATTERN = re.compile(r"localparam\s+int\s+PAIRS\s*=\s*([^;]*);")
LIST_PATTERN = re.compile(r"localparam\s+int\s+PAIR_LIST\s*\[\s*2\s*\*\s*PAIRS\s*\]\s*=\s*'\{([^}]*)\}\s*;")


class CannotCheck(Exception):
    pass


# REGISTER STEP
# Byte 0 of a beat is in bits [127:120] and enters the register first.
def step(state, beat):
    for byte in range(16):
        state ^= (beat >> (120 - 8 * byte)) & 0xFF
        for _ in range(8):
            state = (state >> 1) ^ POLY if state & 1 else state >> 1
    return state


# SHARE ROWS
# Terms 0 to 95 are beat bits 0 to 95 and terms 96 to 127 the loaded state.
# Beat bits 96 to 127 are left out because they are folded into the state.
def share_rows():
    data_rows = [set() for _ in range(32)]
    state_rows = [set() for _ in range(32)]
    for term in range(INPUTS):
        if term < DATA_TERMS:
            column, rows = step(0, 1 << term), data_rows
        else:
            column, rows = step(1 << (term - DATA_TERMS), 0), state_rows
        for row in range(32):
            if column >> row & 1:
                rows[row].add(term)
    return data_rows, state_rows


# GREEDY PAIRING
def take_pairs(rows, next_term):
    pairs = []
    while True:
        counts = Counter(pair for row in rows for pair in combinations(sorted(row), 2))
        most = max(counts.values(), default=0)
        if most < 2:
            return pairs
        first, second = min(pair for pair, count in counts.items() if count == most)
        for row in rows:
            if first in row and second in row:
                row -= {first, second}
                row.add(next_term)
        pairs.append((first, second))
        next_term += 1


# The data share is searched first, so its pairs take the lower numbers and
# the state share's pairs follow them in the list.
def search():
    data_rows, state_rows = share_rows()
    pairs = take_pairs(data_rows, INPUTS)
    pairs += take_pairs(state_rows, INPUTS + len(pairs))
    return pairs


def format_list(pairs):
    entries = [f"{first}, {second}" for first, second in pairs]
    lines = ["    " + ", ".join(entries[k:k + PAIRS_PER_LINE])
             for k in range(0, len(entries), PAIRS_PER_LINE)]
    return "\n".join([f"  localparam int PAIRS  = {len(pairs)};",
                      "",
                      "  localparam int PAIR_LIST [2*PAIRS] = '{",
                      ",\n".join(lines),
                      "  };"])


# RTL LIST
def read_list(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotCheck(f"cannot read {path}: {error.strerror}")

    counts = COUNT_PATTERN.findall(text)
    if len(counts) != 1:
        raise CannotCheck(f"{path} has {len(counts)} declarations of PAIRS, expected one")
    if not re.fullmatch(r"\s*\d+\s*", counts[0]):
        raise CannotCheck(f"PAIRS in {path} is not a decimal number: {counts[0].strip()!r}")
    count = int(counts[0])

    bodies = LIST_PATTERN.findall(text)
    if len(bodies) != 1:
        raise CannotCheck(f"{path} has {len(bodies)} declarations of PAIR_LIST in the expected form, "
                          "expected one")
    entries = []
    for item in bodies[0].split(","):
        if not re.fullmatch(r"\s*\d+\s*", item):
            raise CannotCheck(f"PAIR_LIST in {path} has an entry that is not a decimal number: "
                              f"{item.strip()!r}")
        entries.append(int(item))
    if len(entries) != 2 * count:
        raise CannotCheck(f"PAIR_LIST in {path} has {len(entries)} entries, but PAIRS = {count} "
                          f"needs {2 * count}")

    return count, list(zip(entries[0::2], entries[1::2]))


def check(path, pairs):
    count, listed = read_list(path)
    if count != len(pairs):
        return f"PAIRS is {count} in {path}, but the search gives {len(pairs)} pairs"
    wrong = [k for k in range(count) if listed[k] != pairs[k]]
    if wrong:
        first = wrong[0]
        return (f"{len(wrong)} of {count} pairs in {path} differ from the search, first pair {first} "
                f"is {listed[first][0]}, {listed[first][1]} but should be "
                f"{pairs[first][0]}, {pairs[first][1]}")
    return None


def main():
    parser = argparse.ArgumentParser(description="Shared XOR pairs of the lane CRC update.")
    parser.add_argument("--check", metavar="RTL", help="compare with the PAIR_LIST in this file")
    args = parser.parse_args()

    pairs = search()
    if not args.check:
        print(format_list(pairs))
        return 0

    try:
        fault = check(args.check, pairs)
    except CannotCheck as error:
        print(f"crc_pairs: FAIL: {error}", file=sys.stderr)
        return 1
    if fault:
        print(f"crc_pairs: FAIL: {fault}", file=sys.stderr)
        print("crc_pairs: run scripts/lane/crc_pairs.py to print the list", file=sys.stderr)
        return 1
    print(f"crc_pairs: {args.check} holds the {len(pairs)} pairs that the search gives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
