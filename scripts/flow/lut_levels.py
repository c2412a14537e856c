import argparse
import json
import sys

# A carry cell counts one level where a path enters it through A to D and
# none along its carry chain; a LUT RAM read counts one level from its
# read address.
LUT_INPUTS = {"LUT4": ("A", "B", "C", "D"), "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"),
              "TRELLIS_DPR16X4": ("RAD",)}
CARRY_IN = {"CCU2C": ("CIN",)}
ENDPOINTS = {"TRELLIS_FF": ("DI", "M", "CE", "LSR"), "DP16KD": None, "PDPW16KD": None,
             "TRELLIS_DPR16X4": ("DI", "WAD", "WRE")}


def origin(cells, name):
    # Registers keep the RTL file of their process, which tells whose a
    # register is when synthesis has named it after a port net of another unit
    source = cells.get(name, {}).get("attributes", {}).get("src", "")
    files = [part.split(":")[0] for part in source.split("|") if part.startswith("rtl/")]
    return f"{name} ({files[0]})" if files else name


def bits_of(cell, ports):
    for port, bits in cell["connections"].items():
        if ports is None or any(port.startswith(prefix) for prefix in ports):
            if cell["port_directions"].get(port) == "input":
                yield from (bit for bit in bits if isinstance(bit, int))


def main():
    parser = argparse.ArgumentParser(description="Deepest LUT paths between registers of a synthesized netlist")
    parser.add_argument("netlist", help="synthesized netlist (JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--to", default="", help="only endpoints whose name starts with this")
    parser.add_argument("--skip-file", default="", help="no endpoint whose process is in this RTL file")
    parser.add_argument("--from", dest="source", default="", help="only paths from registers whose name starts with this")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        module = json.load(stream)["modules"].get(arguments.top)
    if module is None:
        sys.exit(f"lut_levels: no module {arguments.top} in {arguments.netlist}")
    cells = module["cells"]

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    # Levels and the cell each bit's deepest path comes through
    depth = {}

    def level(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            # Starts that --from leaves out have no depth
            if current not in driver:
                depth[current] = (None if arguments.source else 0, None, None)
                stack.pop()
                continue
            name, port = driver[current]
            cell = cells[name]
            kind = cell["type"]
            if kind not in LUT_INPUTS or (kind == "TRELLIS_DPR16X4" and not port.startswith("DO")):
                depth[current] = (0 if name.startswith(arguments.source) else None, None, name)
                stack.pop()
                continue
            inputs = [(b, 1) for b in bits_of(cell, LUT_INPUTS[kind])]
            inputs += [(b, 0) for b in bits_of(cell, CARRY_IN.get(kind, ()))]
            pending = [b for b, _ in inputs if b not in depth]
            if pending:
                stack.extend(pending)
                continue
            best = (None, None, name)
            for b, step in inputs:
                if depth[b][0] is not None and (best[0] is None or depth[b][0] + step >= best[0]):
                    best = (depth[b][0] + step, b, name)
            depth[current] = best
            stack.pop()
        return depth[bit]

    def start_of(bit):
        chain = []
        while bit is not None and depth[bit][1] is not None:
            chain.append(depth[bit][2])
            bit = depth[bit][1]
        source = driver.get(bit, ("input port", None))[0]
        return source, list(reversed(chain))

    paths = []
    for name, cell in cells.items():
        if cell["type"] not in ENDPOINTS or not name.startswith(arguments.to):
            continue
        if arguments.skip_file and f"({arguments.skip_file})" in origin(cells, name):
            continue
        for bit in bits_of(cell, ENDPOINTS[cell["type"]]):
            levels = level(bit)[0]
            if levels:
                paths.append((levels, name, bit))
    if not paths:
        sys.exit(f"lut_levels: no register path in {arguments.netlist}")

    paths.sort(key=lambda path: -path[0])
    histogram = {}
    for levels, _, _ in paths:
        histogram[levels] = histogram.get(levels, 0) + 1
    print("levels  endpoints")
    for levels in sorted(histogram, reverse=True):
        print(f"{levels:6d}  {histogram[levels]:9d}")
    shown = set()
    for levels, sink, bit in paths:
        if len(shown) >= arguments.count:
            break
        if sink in shown:
            continue
        shown.add(sink)
        source, chain = start_of(bit)
        print(f"\n{levels} levels: {origin(cells, source)} -> {origin(cells, sink)}")
        for name in chain:
            print(f"    {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
