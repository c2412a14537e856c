import argparse
import json
import sys

sys.setrecursionlimit(100000)

# Delay model fitted to the routed paths of the SRAM floorplan runs (ns)
CLOCK_TO_Q = {"TRELLIS_FF": 0.40, "DP16KD": 4.30, "PDPW16KD": 4.30}
CELL_DELAY = {"LUT4": 0.18, "CCU2C": 0.35, "TRELLIS_DPR16X4": 0.45}
CARRY_DELAY = 0.06                  # CIN to COUT of a carry cell
ROUTE_BASE = 0.40
ROUTE_PER_TILE = 0.045
COMBINATIONAL = ("LUT4", "CCU2C", "TRELLIS_DPR16X4")
DPR_READ_PORTS = ("RAD0", "RAD1", "RAD2", "RAD3")


def cell_position(name, cell, placement):
    for candidate in (name, name + "$CCU2_COMB0", name + "$DPRAM_COMB0", name + "$RAMW_SLICE"):
        if candidate in placement:
            return placement[candidate]
    return None


def main():
    parser = argparse.ArgumentParser(description="Register-to-register delays of one clock estimated from a placement")
    parser.add_argument("netlist", help="synthesized netlist (JSON)")
    parser.add_argument("placement", help="placement dumped before routing (JSON)")
    parser.add_argument("clock", help="clock net name in the netlist")
    parser.add_argument("--top", default="normalizer_top")
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--chains", action="store_true", help="print every cell of each path")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        module = json.load(stream)["modules"][arguments.top]
    with open(arguments.placement) as stream:
        placement = json.load(stream)
    if arguments.clock not in module["netnames"]:
        sys.exit(f"path_estimate: no net {arguments.clock} in {arguments.netlist}")
    clock_bits = set(module["netnames"][arguments.clock]["bits"])
    cells = module["cells"]

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    position = {}
    missing = 0
    for name, cell in cells.items():
        found = cell_position(name, cell, placement)
        if found is None and cell["type"] in COMBINATIONAL + ("TRELLIS_FF",):
            missing += 1
        position[name] = found
    if missing:
        print(f"path_estimate: {missing} cells without a place, left out of the paths")

    def route(source, sink):
        a, b = position.get(source), position.get(sink)
        if a is None or b is None:
            return None
        return ROUTE_BASE + ROUTE_PER_TILE * (abs(a[0] - b[0]) + abs(a[1] - b[1]))

    def clocked_by(cell):
        for port in ("CLK", "CLKA", "CLKB", "CLKW", "CLKR", "WCK"):
            bits = cell["connections"].get(port)
            if bits and bits[0] in clock_bits:
                return True
        return False

    # Arrival at a cell's output, with the launching register and the path
    memo = {}

    def arrival(bit):
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        if bit not in driver:
            return None
        name, port = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        result = None
        if kind in CLOCK_TO_Q:
            if clocked_by(cell) and position.get(name) is not None:
                result = (CLOCK_TO_Q[kind], [name])
        elif kind in COMBINATIONAL and position.get(name) is not None:
            best = None
            for input_port, bits in cell["connections"].items():
                if cell["port_directions"].get(input_port) != "input":
                    continue
                if kind == "TRELLIS_DPR16X4" and input_port not in DPR_READ_PORTS:
                    continue
                for input_bit in bits:
                    if not isinstance(input_bit, int):
                        continue
                    upstream = arrival(input_bit)
                    if upstream is None:
                        continue
                    if kind == "CCU2C" and input_port == "CIN":
                        total = upstream[0] + CARRY_DELAY - CELL_DELAY[kind]
                    else:
                        hop = route(upstream[1][-1], name)
                        if hop is None:
                            continue
                        total = upstream[0] + hop
                    if best is None or total > best[0]:
                        best = (total, upstream[1])
            if best is not None:
                result = (best[0] + CELL_DELAY[kind], best[1] + [name])
        memo[bit] = result
        return result

    paths = []
    for name, cell in cells.items():
        if cell["type"] not in ("TRELLIS_FF", "DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"):
            continue
        if not clocked_by(cell) or position.get(name) is None:
            continue
        worst = None
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port.startswith("CLK") or port == "WCK":
                continue
            if cell["type"] == "TRELLIS_DPR16X4" and port in DPR_READ_PORTS:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                upstream = arrival(bit)
                if upstream is None:
                    continue
                hop = route(upstream[1][-1], name)
                total = upstream[0] + hop
                if worst is None or total > worst[0]:
                    worst = (total, upstream[1] + [name], port)
        if worst is not None:
            paths.append(worst)

    paths.sort(key=lambda path: path[0], reverse=True)
    failing = sum(1 for path in paths if path[0] > arguments.period)
    print(f"path_estimate: {len(paths)} endpoints, {failing} estimated above {arguments.period:.2f} ns")
    for total, chain, port in paths[:arguments.count]:
        hops = " -> ".join(f"{name}{position[name]}" for name in (chain[0], chain[-1]))
        print(f"{total:6.2f} ns {len(chain) - 2:2d} levels  {hops} {port}")
        if arguments.chains:
            for name in chain[1:-1]:
                print(f"           {name} {position[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
