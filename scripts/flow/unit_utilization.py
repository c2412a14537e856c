import argparse
import json
import re
import sys

# Rows of the specification's unit table: instance prefixes, LUT and RAM
# estimates for all instances of the row
UNITS = (
    ("Ingress receiver, deskew, cell parser", ("receiver", "ingress", "credits"), 3500, 8),
    ("Reassembly page pool", ("pool",), 6000, 64),
    ("Rotator-merger lanes (4)", ("lanes",), 24000, 16),
    ("Flow-state engine and cache", ("engine",), 5000, 16),
    ("SRAM controllers (2)", ("sram_t", "sram_b"), 2400, 0),
    ("Egress scheduler and link transmitters (2)", ("scheduler", "links"), 5000, 8),
    ("Registers, QSPI port, statistics", ("registers",), 2500, 8),
    ("Clocks, resets, link monitors", ("clocks", "monitors"), 800, 0),
)

# Logic cells of nextpnr's packing per synthesized cell
LOGIC_CELLS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}
RAM_CELLS = ("DP16KD", "PDPW16KD")


def instance(name):
    match = re.match(r"\\?([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?\.", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Logic cells, flip-flops and block RAMs of each unit of the unit table")
    parser.add_argument("netlist", help="synthesized netlist (JSON)")
    parser.add_argument("--top", default="normalizer_top")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        modules = json.load(stream)["modules"]
    if arguments.top not in modules:
        sys.exit(f"unit_utilization: no module {arguments.top} in {arguments.netlist}")
    cells = modules[arguments.top]["cells"]

    owner = {}
    for row, prefixes, _, _ in UNITS:
        for prefix in prefixes:
            owner[prefix] = row
    counts = {row: [0, 0, 0] for row, _, _, _ in UNITS}
    counts["top level and unnamed"] = [0, 0, 0]
    for name, cell in cells.items():
        row = owner.get(instance(name), "top level and unnamed")
        kind = cell["type"]
        if kind in LOGIC_CELLS:
            counts[row][0] += LOGIC_CELLS[kind]
        elif kind == "TRELLIS_FF":
            counts[row][1] += 1
        elif kind in RAM_CELLS:
            counts[row][2] += 1

    print(f"{'Unit':46s} {'logic':>7s} {'budget':>7s} {'FF':>7s} {'RAM':>4s} {'budget':>6s}")
    totals = [0, 0, 0, 0, 0]
    for row, _, luts, rams in UNITS + (("top level and unnamed", (), 0, 0),):
        logic, flops, blocks = counts[row]
        print(f"{row:46s} {logic:7d} {luts:7d} {flops:7d} {blocks:4d} {rams:6d}")
        for index, value in enumerate((logic, luts, flops, blocks, rams)):
            totals[index] += value
    print(f"{'Total':46s} {totals[0]:7d} {totals[1]:7d} {totals[2]:7d} {totals[3]:4d} {totals[4]:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
