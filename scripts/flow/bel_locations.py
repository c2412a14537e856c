#!/usr/bin/env python3
import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def main(placed, locations):
    with open(placed) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    found = {}
    for name, cell in top["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            found[name] = [int(match.group(1)), int(match.group(2))]
    if not found:
        sys.exit(f"bel_locations: no placed cell in {placed}")
    with open(locations, "w") as handle:
        json.dump(found, handle)
    print(f"bel_locations: {len(found)} cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bel_locations.py PLACED_JSON LOCATIONS_JSON")
    main(*sys.argv[1:])
