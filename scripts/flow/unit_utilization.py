#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

# Rows of the specification's unit table: instance paths, LUT and RAM
# estimates for all instances of the row. A cell belongs to the row of the
# longest path that begins its name. The loss detectors of the ingress clock
# and of the engine links sit in the clocks row, as the unit table has them.
UNITS = (
    ("Ingress receiver, deskew, cell parser", ("receiver", "ingress", "credits"), 3500, 8),
    ("Reassembly page pool", ("pool",), 6000, 64),
    ("Rotator-merger lanes (4)", ("lanes",), 24000, 16),
    ("Flow-state engine and cache", ("engine",), 5000, 16),
    ("SRAM controllers (2)", ("sram_t", "sram_b"), 2400, 0),
    ("Egress scheduler and link transmitters (2)", ("scheduler", "links"), 5000, 8),
    ("Registers, QSPI port, statistics", ("registers", "qspi_pads"), 2500, 8),
    ("Clocks, resets, link monitors", ("clocks", "ingress.monitor", "links[0].monitor", "links[1].monitor"),
     800, 0),
)
LANES = 4
UNASSIGNED = "Unassigned"

# Registers of the statistics stage sit in the top level, named after its
# signals, and count for the statistics row.
STATISTICS_STAGE = ("stat_core", "stat_tx", "event_valid_", "event_word_", "latency_", "discards_")

# Cells left without a unit that still pass. nextpnr adds one constant
# driver each for 0 and 1, and their nets reach every unit.
UNASSIGNED_LIMIT = 8

# A net with more cells than this is a clock, reset or constant and gives no
# hint of a cell's unit.
VOTE_FANOUT = 16

# Device utilisation columns, and what one synthesized cell becomes in each
# after nextpnr packs it. A TRELLIS_DPR16X4 (16 x 4 bits of LUT RAM) becomes
# four DPRAM and two RAMW_BLOCK TRELLIS_COMB cells and one TRELLIS_RAMW.
COLUMNS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
PACKED = {
    "TRELLIS_COMB": {"TRELLIS_COMB": 1},
    "TRELLIS_FF": {"TRELLIS_FF": 1},
    "TRELLIS_RAMW": {"TRELLIS_RAMW": 1},
    "DP16KD": {"DP16KD": 1},
    "LUT4": {"TRELLIS_COMB": 1},
    "CCU2C": {"TRELLIS_COMB": 2},
    "TRELLIS_DPR16X4": {"TRELLIS_COMB": 6, "TRELLIS_RAMW": 1},
    "PDPW16KD": {"DP16KD": 1},
}


class InputError(Exception):
    pass


# INPUTS
def load_cells(path, top):
    try:
        with open(path) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise InputError(f"{path} has no modules")
    if top is None:
        tops = [name for name, module in modules.items()
                if len(modules) == 1 or str(module.get("attributes", {}).get("top", "0")).lstrip("0") == "1"]
        if len(tops) != 1:
            raise InputError(f"{path} has {len(modules)} modules and no single top, name one with --top")
        top = tops[0]
    if top not in modules or not isinstance(modules[top].get("cells"), dict):
        raise InputError(f"{path} has no cells of module {top}")
    cells = modules[top]["cells"]
    for name, cell in cells.items():
        if not isinstance(cell, dict) or "type" not in cell or not isinstance(cell.get("connections", {}), dict):
            raise InputError(f"{path}: cell {name} has no type or connections")
    routed = str(design.get("creator", "")).startswith("Next Generation Place and Route")
    return cells, routed


def device_utilisation(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    start = text.rfind("Device utilisation:")
    if start < 0:
        raise InputError(f"no 'Device utilisation' section in {path}")
    used = {}
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$", line.rstrip())
        if not match:
            if line.strip() in ("", "Info:"):
                break
            raise InputError(f"unparsed line in the utilisation section of {path}: {line.strip()}")
        used[match.group(1)] = int(match.group(2))
    missing = [column for column in COLUMNS if column not in used]
    if missing:
        raise InputError(f"the utilisation section of {path} has no row for {', '.join(missing)}")
    return used


# UNIT OF EACH CELL
# A lane's cells are kept apart by lane, so that each lane is also counted
# alone.
def group_by_name(name):
    lane = re.match(r"lanes\[(\d+)\]", name)
    if lane:
        return f"Lane {lane.group(1)}"
    if name.startswith(STATISTICS_STAGE):
        return UNITS[6][0]
    best, length = None, 0
    for row, paths, _, _ in UNITS:
        for path in paths:
            if (name.startswith(path + ".") or name.startswith(path + "[")) and len(path) > length:
                best, length = row, len(path)
    return best


def row_of(group):
    return UNITS[2][0] if group.startswith("Lane ") else group


def pick(votes):
    order = {row: index for index, (row, _, _, _) in enumerate(UNITS)}
    return min(votes, key=lambda group: (-votes[group], order[row_of(group)], group))


def assign(cells):
    group = {name: group_by_name(name.lstrip("\\")) for name in cells}
    how = {name: "name" for name in cells if group[name]}

    members = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, int):
                    members[bit].append((name, port))

    # Carry cells that nextpnr adds to start or end a chain have no
    # hierarchical name, so they take the unit of their chain.
    chain = {name: name for name in cells}

    def root(name):
        while chain[name] != name:
            chain[name] = chain[chain[name]]
            name = chain[name]
        return name

    for net in members.values():
        carry = [name for name, port in net if port in ("FCI", "FCO")]
        for name in carry[1:]:
            chain[root(name)] = root(carry[0])
    chain_votes = collections.defaultdict(collections.Counter)
    for name in cells:
        if group[name]:
            chain_votes[root(name)][group[name]] += 1
    for name in cells:
        if not group[name] and chain_votes.get(root(name)):
            group[name] = pick(chain_votes[root(name)])
            how[name] = "net"

    # Other cells without a name of their unit, such as logic that drives a
    # port of the top level, take the unit that most of their neighbours on
    # small nets belong to, repeated until nothing changes.
    while True:
        found = {}
        for name in cells:
            if group[name]:
                continue
            votes = collections.Counter()
            for bits in cells[name].get("connections", {}).values():
                for bit in bits:
                    net = members.get(bit, ()) if isinstance(bit, int) else ()
                    if len(net) > VOTE_FANOUT:
                        continue
                    for other, _ in net:
                        if other != name and group[other]:
                            votes[group[other]] += 1
            if votes:
                found[name] = pick(votes)
        if not found:
            break
        for name, chosen in found.items():
            group[name] = chosen
            how[name] = "net"
    return group, how


# TABLE
def count(cells, group, how):
    lanes = sorted({chosen for chosen in group.values() if chosen and chosen.startswith("Lane ")}
                   | {f"Lane {lane}" for lane in range(LANES)}, key=lambda lane: int(lane.split()[1]))
    rows = [row for row, _, _, _ in UNITS] + lanes + [UNASSIGNED]
    table = {row: collections.Counter() for row in rows}
    unassigned = []
    for name, cell in cells.items():
        packed = PACKED.get(cell["type"])
        if not packed:
            continue
        if not group[name]:
            unassigned.append(name)
            targets = [UNASSIGNED]
        elif group[name].startswith("Lane "):
            targets = [UNITS[2][0], group[name]]
        else:
            targets = [group[name]]
        for target in targets:
            for column, cells_per in packed.items():
                table[target][column] += cells_per
            if how.get(name) == "net":
                table[target]["by_net"] += 1
    return rows, table, sorted(unassigned)


def estimates(row):
    for name, _, luts, rams in UNITS:
        if name == row:
            return luts, rams
    if row.startswith("Lane "):
        return UNITS[2][2] // LANES, UNITS[2][3] // LANES
    return 0, 0


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit of the unit table in a routed image or a "
                                                 "synthesized netlist")
    parser.add_argument("design", help="nextpnr routed json (--write) or Yosys netlist json")
    parser.add_argument("--log", help="nextpnr log of the routed image; its device utilisation must equal the totals")
    parser.add_argument("--csv", help="write the table here as CSV")
    parser.add_argument("--top", help="module to count, when the json has several")
    arguments = parser.parse_args()

    try:
        cells, routed = load_cells(arguments.design, arguments.top)
        used = device_utilisation(arguments.log) if arguments.log else None
    except InputError as error:
        print(f"unit_utilization: FAIL {error}")
        return 1
    if routed and used is None:
        print("unit_utilization: FAIL a routed image needs its nextpnr log (--log)")
        return 1
    if used is not None and not routed:
        print("unit_utilization: FAIL --log needs nextpnr's routed json, and this is a synthesized netlist")
        return 1
    unpacked = collections.Counter(cell["type"] for cell in cells.values()
                                   if routed and cell["type"] in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "PDPW16KD"))
    if unpacked:
        print(f"unit_utilization: FAIL unpacked cells in a routed image: {dict(unpacked)}")
        return 1

    group, how = assign(cells)
    rows, table, unassigned = count(cells, group, how)

    source = "routed image" if routed else "synthesized netlist, packed counts estimated"
    print(f"unit_utilization: {arguments.design} ({source})")
    header = f"{'Unit':44s} {'COMB':>7s} {'LUT est':>7s} {'FF':>7s} {'RAMW':>5s} {'DP16KD':>6s} {'RAM est':>7s} " \
             f"{'by net':>6s}"
    print(header)
    total = collections.Counter()
    records = []
    for row in rows:
        counts = table[row]
        luts, rams = estimates(row)
        label = f"  {row}" if row.startswith("Lane ") else row
        print(f"{label:44s} {counts['TRELLIS_COMB']:7d} {luts:7d} {counts['TRELLIS_FF']:7d} "
              f"{counts['TRELLIS_RAMW']:5d} {counts['DP16KD']:6d} {rams:7d} {counts['by_net']:6d}")
        records.append([row, counts["TRELLIS_COMB"], luts, counts["TRELLIS_FF"], counts["TRELLIS_RAMW"],
                        counts["DP16KD"], rams, counts["by_net"]])
        if not row.startswith("Lane "):
            total.update(counts)
            total["luts"] += luts
            total["rams"] += rams
    print(f"{'Total':44s} {total['TRELLIS_COMB']:7d} {total['luts']:7d} {total['TRELLIS_FF']:7d} "
          f"{total['TRELLIS_RAMW']:5d} {total['DP16KD']:6d} {total['rams']:7d} {total['by_net']:6d}")
    records.append(["Total", total["TRELLIS_COMB"], total["luts"], total["TRELLIS_FF"], total["TRELLIS_RAMW"],
                    total["DP16KD"], total["rams"], total["by_net"]])

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["unit", "TRELLIS_COMB", "LUT_estimate", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD",
                             "RAM_estimate", "assigned_by_net"])
            writer.writerows(records)

    failed = False
    shown = ", ".join(unassigned[:10]) + (", ..." if len(unassigned) > 10 else "")
    if len(unassigned) > UNASSIGNED_LIMIT:
        print(f"unit_utilization: FAIL {len(unassigned)} cells without a unit, more than {UNASSIGNED_LIMIT}: {shown}")
        failed = True
    if used is not None:
        for column in COLUMNS:
            if total[column] != used[column]:
                print(f"unit_utilization: FAIL {column} {total[column]} in the table, {used[column]} in the log")
                failed = True
    if failed:
        return 1
    checked = "totals equal the log's device utilisation" if used is not None else "no log to compare"
    listed = f": {shown}" if shown else ""
    print(f"unit_utilization: {len(unassigned)} cells without a unit (at most {UNASSIGNED_LIMIT}){listed}, {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
