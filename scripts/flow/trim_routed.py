#!/usr/bin/env python3
import argparse
import json
import re
import zlib

COUNTED = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
SMALL_NET = 16


def sampled(name, every):
    return zlib.crc32(name.encode()) % every == 0


def main():
    parser = argparse.ArgumentParser(description="Cut a routed image down to a unit utilization test case")
    parser.add_argument("routed", help="nextpnr routed json")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("output", help="path of the case without extension; .json and .txt are written")
    parser.add_argument("--every", type=int, default=400, help="keep one named cell in this many")
    parser.add_argument("--source", default="", help="words naming the run, written into both files")
    arguments = parser.parse_args()

    design = json.load(open(arguments.routed))
    top = design["modules"]["top"]
    cells = top["cells"]

    members = {}
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    members.setdefault(bit, []).append(name)

    def neighbours(name):
        for bits in cells[name]["connections"].values():
            for bit in bits:
                net = members.get(bit, []) if isinstance(bit, int) else []
                if len(net) <= SMALL_NET:
                    yield from net

    # SELECTION
    # A third of the top-level cells with their neighbours on small nets,
    # and every fortieth carry chain that nextpnr extended, so that both
    # kinds of assignment through nets are exercised.
    keep = set()
    for name, cell in cells.items():
        if cell["type"] not in COUNTED:
            continue
        carry = re.match(r"\$nextpnr_CCU2C_(\d+)\$", name)
        if carry:
            if int(carry.group(1)) % 40 == 0:
                keep.add(name)
        elif "." not in name.split("$")[0]:
            if sampled(name, 3) or name.startswith("$PACKER"):
                keep.add(name)
        elif sampled(name, 8 if cell["type"] == "DP16KD" else arguments.every):
            keep.add(name)
    for name in list(keep):
        if "." not in name.split("$")[0] and not name.startswith("$"):
            keep.update(other for other in neighbours(name) if cells[other]["type"] in COUNTED)

    # Carry chains are kept whole, so the added cells still reach a named one.
    frontier = [name for name in keep if cells[name]["type"] == "TRELLIS_COMB"]
    while frontier:
        name = frontier.pop()
        for port in ("FCI", "FCO"):
            for bit in cells[name]["connections"].get(port, []):
                for other in members.get(bit, []) if isinstance(bit, int) else []:
                    if other not in keep:
                        keep.add(other)
                        frontier.append(other)

    # OUTPUT
    # A port keeps only the nets that reach another cell of the case.
    def kept_ports(name):
        ports = {}
        for port, bits in cells[name]["connections"].items():
            if any(isinstance(bit, int) and sum(other in keep for other in members[bit]) > 1 for bit in bits):
                ports[port] = bits
        return ports

    # One cell a line, so that a change of the case reads as a diff
    creator = f"{design['creator']}, cut down by scripts/flow/trim_routed.py {arguments.source}".rstrip()
    lines = [json.dumps(name) + ":" + json.dumps({"type": cells[name]["type"], "connections": kept_ports(name)},
                                                 separators=(",", ":"))
             for name in sorted(keep)]
    with open(arguments.output + ".json", "w") as stream:
        stream.write('{"creator":' + json.dumps(creator) + ',"modules":{"top":{"cells":{\n')
        stream.write(",\n".join(lines))
        stream.write("\n}}}}\n")

    # The log counts exactly the cells kept, so the case passes as the whole
    # image does.
    counts = {kind: sum(1 for name in keep if cells[name]["type"] == kind) for kind in COUNTED}
    text = open(arguments.log).read()
    start = text.rfind("Info: Device utilisation:")
    lines = [f"Info: cut down by scripts/flow/trim_routed.py {arguments.source}".rstrip(),
             text[start:].splitlines()[0]]
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"(Info:\s+)(\w+):(\s+)(\d+)/(\s*)(\d+)(\s+\d+)%$", line)
        if not match:
            break
        kind, total = match.group(2), int(match.group(6))
        used = counts.get(kind, int(match.group(4)))
        used_width = len(match.group(3)) + len(match.group(4))
        total_width = len(match.group(5)) + len(match.group(6))
        share_width = len(match.group(7))
        lines.append(f"{match.group(1)}{kind}:{used:>{used_width}}/{total:>{total_width}}"
                     f"{100 * used // total:>{share_width}}%")
    with open(arguments.output + ".txt", "w") as stream:
        stream.write("\n".join(lines) + "\n\n")
    print(f"trim_routed: {len(keep)} of {len(cells)} cells, {counts}")


if __name__ == "__main__":
    main()
