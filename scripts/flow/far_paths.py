import argparse
import json
import sys

TRACED = ("LUT4", "CCU2C")
GLOBAL = ("DCCA",)          # global lines, where distance costs nothing
MAX_LEVELS = 8


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return names


def drivers(cells):
    found = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        found[bit] = name
    return found


def sources(bit, cells, driver):
    # Registers and other non-LUT cells that reach this bit through LUTs and
    # carry cells, with the number of levels on the way
    stack = [(bit, 0)]
    seen = set()
    while stack:
        bit, levels = stack.pop()
        if bit in seen or bit not in driver:
            continue
        seen.add(bit)
        name = driver[bit]
        cell = cells[name]
        if cell["type"] in TRACED and levels < MAX_LEVELS:
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    stack.extend((b, levels + 1) for b in bits if isinstance(b, int))
        elif cell["type"] not in GLOBAL:
            yield name, levels


def main():
    parser = argparse.ArgumentParser(description="Register pairs of one clock far apart in a placement")
    parser.add_argument("netlist", help="synthesized netlist (JSON)")
    parser.add_argument("placement", help="placement dumped before routing (JSON)")
    parser.add_argument("clock", help="clock net name in the netlist")
    parser.add_argument("--top", default="normalizer_top")
    parser.add_argument("--count", type=int, default=30)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        module = json.load(stream)["modules"][arguments.top]
    with open(arguments.placement) as stream:
        placement = json.load(stream)
    if arguments.clock not in module["netnames"]:
        sys.exit(f"far_paths: no net {arguments.clock} in {arguments.netlist}")

    cells = module["cells"]
    clock_bits = set(module["netnames"][arguments.clock]["bits"])
    driver = drivers(cells)
    pairs = []
    placed = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or cell["connections"]["CLK"][0] not in clock_bits:
            continue
        if name not in placement:
            continue
        placed += 1
        x, y = placement[name]
        for port in ("DI", "CE", "LSR"):
            bit = cell["connections"].get(port, [None])[0]
            if not isinstance(bit, int):
                continue
            for source, levels in sources(bit, cells, driver):
                if source in placement:
                    sx, sy = placement[source]
                    pairs.append((abs(sx - x) + abs(sy - y), levels, source, (sx, sy), name, (x, y), port))
    if placed == 0:
        sys.exit(f"far_paths: no register of {arguments.clock} found in the placement")

    pairs.sort(reverse=True)
    for distance, levels, source, at, sink, to, port in pairs[:arguments.count]:
        print(f"{distance:4d} tiles {levels} LUTs  {source} {list(at)} -> {sink} {list(to)} {port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
