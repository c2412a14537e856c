#!/usr/bin/env python3
import re
import sys

# Budget of the unit table, for the whole image
BUDGET = {"TRELLIS_COMB": 49200, "DP16KD": 120, "EHXPLLL": 3, "TRELLIS_IO": 175}


def main(path):
    text = open(path).read()
    block = text.rfind("Device utilisation:")
    if block < 0:
        sys.exit(f"utilization: no 'Device utilisation' section in {path}")
    rows = {}
    for line in text[block:].splitlines()[1:]:
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
        if not match:
            if rows:
                break
            continue
        rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in BUDGET if name not in rows]
    if missing:
        sys.exit(f"utilization: {path} has no row for {', '.join(missing)}")
    print(f"{'resource':14} {'used':>7} {'device':>7} {'budget':>7}")
    for name, (used, total) in rows.items():
        if used or name in BUDGET:
            budget = BUDGET.get(name, "")
            print(f"{name:14} {used:7} {total:7} {budget:>7}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: utilization.py NEXTPNR_LOG")
    main(sys.argv[1])
