# Pre-placement floorplan of the SRAM controllers, run by nextpnr-ecp5
# through --pre-place. Tile columns x run 0 to 126 from the left, rows y 0 to
# 95 from the top.

# Controller cores: the issue logic, the clock-crossing FIFOs and the read
# return of each bank, next to the pins that carry its data
CORES = {
    "sram_b": (2, 20, 15, 36),
    "sram_t": (58, 1, 79, 8),
}
# Slack left around a stage register when its ideal tile is taken
SEARCH = 20
STAGE_PREFIXES = (".g_pin_stages.", ".g_return_stages.", ".phy.rdata")


# The maps of the Python interface can be walked by a plain for loop only,
# not by a comprehension, so the cells are copied into a list once.
CELLS = []
for cell_name, cell_info in ctx.cells:
    CELLS.append((cell_name, cell_info))


def attribute(cell, key):
    try:
        return str(cell.attrs[key])
    except (IndexError, KeyError, RuntimeError):
        return None


def location(cell):
    bel = cell.bel if cell.bel is not None else attribute(cell, "BEL")
    if not bel:
        return None
    place = ctx.getBelLocation(bel)
    return place.x, place.y


# The port maps of the Python interface cannot be iterated, so ports are
# looked up by name.
FF_INPUTS = ("M", "DI")
IOLOGIC_PORTS = ("TXDATA0", "TXDATA1", "TSDATA0", "TSDATA1", "DI", "INFF", "RXDATA0", "RXDATA1", "LSR", "CLK")


def net_of(cell, port):
    return cell.ports[port].net if port in cell.ports else None


def driver(cell, port):
    net = net_of(cell, port)
    return net.driver.cell if net is not None and net.driver.cell is not None else None


def users(cell, port):
    net = net_of(cell, port)
    found = []
    if net is not None:
        for user in net.users:
            found.append(user.cell)
    return found


def data_driver(cell):
    for port in FF_INPUTS:
        source = driver(cell, port)
        if source is not None:
            return source
    return None


def clustered(cell):
    # A flip-flop fed through DI belongs to its LUT's cluster and moves with
    # it, so only the cluster root could be fixed.
    return net_of(cell, "DI") is not None


def is_stage(cell, bank):
    return (cell.type == "TRELLIS_FF" and not clustered(cell)
            and any(cell.name.startswith(bank + prefix) for prefix in STAGE_PREFIXES))


# FREE SLICES
# A stage register takes the first flip-flop of an empty slice, so that the
# placer can still fill the slice with cells of the same clock.
taken = set()

# The slices of a tile share some of their clock and set/reset controls.
# nextpnr checks them only for the cells that it places itself, so every
# binding here is checked against the whole tile and taken back when the
# tile is no longer valid.
def parameter(cell, key):
    try:
        return str(cell.params[key])
    except (IndexError, KeyError, RuntimeError):
        return ""


def control_set(cell):
    signals = []
    for port in ("CLK", "LSR"):
        net = net_of(cell, port)
        signals.append(net.name if net is not None else "")
    return tuple(signals) + tuple(parameter(cell, key) for key in ("CLKMUX", "LSRMUX", "SRMODE"))


def tile_valid(tile):
    for slice_letter in "ABCD":
        if not ctx.isBelLocationValid(f"X{tile[0]}/Y{tile[1]}/SLICE{slice_letter}.FF0", False):
            return False
    return True


def try_bind(cell, tile, slice_letter):
    if (tile, slice_letter) in taken:
        return False
    name = f"X{tile[0]}/Y{tile[1]}/SLICE{slice_letter}.FF0"
    try:
        if not ctx.checkBelAvail(name):
            return False
    except (AssertionError, IndexError, RuntimeError):
        return False                              # no such tile: I/O, EBR or DSP row
    ctx.bindBel(name, cell, STRENGTH_USER)
    if not tile_valid(tile):
        ctx.unbindBel(name)
        return False
    taken.add((tile, slice_letter))
    return True


def bind_near(cell, x, y):
    for radius in range(SEARCH + 1):
        for dx in range(-radius, radius + 1):
            for dy in range(-radius, radius + 1):
                if max(abs(dx), abs(dy)) != radius:
                    continue
                tile = (round(x) + dx, round(y) + dy)
                for slice_letter in "ABCD":
                    if try_bind(cell, tile, slice_letter):
                        return tile
    raise SystemExit(f"floorplan: no free slice near ({x:.0f}, {y:.0f}) for {cell.name}")


# STAGE CHAINS
# Each chain of stage registers between a controller core and one pin cell
# is spread evenly along the straight line between them, so that no hop is
# longer than its share of the distance.
def chains(bank):
    pins = [cell for _, cell in CELLS if cell.type in ("IOLOGIC", "SIOLOGIC") and location(cell)]
    found = []
    for pin in pins:
        for port in IOLOGIC_PORTS:
            source = driver(pin, port)
            chain = []
            while source is not None and is_stage(source, bank) and source not in chain:
                chain.append(source)
                source = data_driver(source)
            if chain:
                found.append((pin, list(reversed(chain)), "out"))
        # read data leaves the capture register through the retime register
        # and the return stages
        for port in IOLOGIC_PORTS:
            chain = []
            targets = [user for user in users(pin, port) if is_stage(user, bank)]
            while len(targets) == 1 and targets[0] not in chain:
                chain.append(targets[0])
                targets = [user for user in users(targets[0], "Q") if is_stage(user, bank)]
            if chain:
                found.append((pin, chain, "in"))
    return found


summary = {}
for bank, (x0, y0, x1, y1) in CORES.items():
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    wanted = {}
    for pin, chain, direction in chains(bank):
        pin_x, pin_y = location(pin)
        count = len(chain)
        for index, cell in enumerate(chain):
            # outbound: index 0 leaves the core; inbound: index 0 sits at the pin
            share = (index + 1) / (count + 1) if direction == "out" else 1 - (index + 0.5) / (count + 1)
            wanted.setdefault(cell.name, (cell, []))[1].append(
                (centre[0] + share * (pin_x - centre[0]), centre[1] + share * (pin_y - centre[1])))

    # Each pin reset synchronizer sits among the pins that it releases. Its
    # last stage drives their reset, the others feed it.
    groups = {}
    for _, pin in CELLS:
        source = driver(pin, "LSR") if pin.type in ("IOLOGIC", "SIOLOGIC") else None
        if source is not None and source.type == "TRELLIS_FF" and source.name.startswith(bank + ".phy.") \
                and location(pin):
            groups.setdefault(source.name, (source, []))[1].append(location(pin))
    for last, targets in groups.values():
        spot = (sum(x for x, _ in targets) / len(targets), sum(y for _, y in targets) / len(targets))
        stage = last
        while stage is not None and stage.type == "TRELLIS_FF" and stage.name.startswith(bank + ".phy."):
            wanted.setdefault(stage.name, (stage, []))[1].append(spot)
            stage = data_driver(stage)

    placed = 0
    for cell, spots in wanted.values():
        if cell.bel is None and not clustered(cell):
            bind_near(cell, sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
            placed += 1

    # The static placer's strict legaliser stalls on region constraints, so
    # the core is held by its flip-flops instead, one to a slice, in name
    # order so that the bits of one register sit together. The placer pulls
    # the logic between them into the same tiles. The clk_core stages
    # toward the engine stay free.
    core_cells = []
    for name, cell in CELLS:
        if (name.startswith(bank + ".") and cell.type == "TRELLIS_FF" and cell.bel is None
                and ".g_core_stages." not in name and not clustered(cell)):
            core_cells.append((name, cell))
    # The registers of one control set are taken together, so that few pairs
    # are left half used.
    slots = []
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            for slice_letter in "ABCD":
                slots.append(((x, y), slice_letter))
    core = 0
    for name, cell in sorted(core_cells, key=lambda item: (control_set(item[1]), item[0])):
        for index, (tile, slice_letter) in enumerate(slots):
            if try_bind(cell, tile, slice_letter):
                del slots[index]
                core += 1
                break
        else:
            raise SystemExit(f"floorplan: core area of {bank} is full at {name}")
    summary[bank] = (placed, core)

for bank, (placed, core) in summary.items():
    print(f"floorplan: {bank} {placed} stage registers and {core} core registers bound")
invalid = sorted(tile for tile, _ in taken if not tile_valid(tile))
if invalid:
    raise SystemExit(f"floorplan: {len(invalid)} tiles left invalid, first X{invalid[0][0]}/Y{invalid[0][1]}")
if not all(placed for placed, _ in summary.values()):
    raise SystemExit("floorplan: a bank has no stage register bound")

# LANE STRIPS
# Given the placement of a first pass (PLACEMENT_FILE, the JSON that
# dump_placement.py writes), each lane is squeezed into a vertical strip of
# its own. Lanes keep the left-to-right order that the first pass gave them,
# and every LANE_ANCHOR_EVERY-th routing-fed flip-flop of a lane is fixed at
# the spot that its rank in x and in y maps to inside the strip, so the lane
# keeps the shape the placer found, at a third of its spread.
import json
import os

STRIPS_X = (6, 105)
STRIPS_Y = (10, 80)
LANE_ANCHOR_EVERY = int(os.environ.get("LANE_ANCHOR_EVERY", "1"))

if os.environ.get("PLACEMENT_FILE"):
    with open(os.environ["PLACEMENT_FILE"]) as handle:
        first = json.load(handle)
    lanes = {}
    for name, cell in CELLS:
        if name.startswith("lanes[") and cell.type == "TRELLIS_FF" and cell.bel is None \
                and not clustered(cell) and name in first:
            lanes.setdefault(name.split(".")[0], []).append((name, cell))
    order = sorted(lanes, key=lambda lane: sum(first[n][0] for n, _ in lanes[lane]) / len(lanes[lane]))
    width = (STRIPS_X[1] - STRIPS_X[0] + 1) / len(order)
    for index, lane in enumerate(order):
        left = STRIPS_X[0] + index * width
        members = lanes[lane]
        by_x = sorted(members, key=lambda item: first[item[0]][0])
        by_y = sorted(members, key=lambda item: first[item[0]][1])
        rank_x = {name: rank for rank, (name, _) in enumerate(by_x)}
        rank_y = {name: rank for rank, (name, _) in enumerate(by_y)}
        anchored = 0
        for position, (name, cell) in enumerate(by_x):
            if position % LANE_ANCHOR_EVERY:
                continue
            x = left + (rank_x[name] + 0.5) / len(members) * (width - 1)
            y = STRIPS_Y[0] + (rank_y[name] + 0.5) / len(members) * (STRIPS_Y[1] - STRIPS_Y[0])
            bind_near(cell, x, y)
            anchored += 1
        print(f"floorplan: {lane} in x {left:.0f} to {left + width - 1:.0f}, {anchored} flip-flops fixed")

# UNIT SPOTS
# With the lanes in strips, the egress scheduler, which hands windows out to
# all four lanes and takes them back in the next cycles, sits at the middle
# of the strips rather than by the links.
SPOTS = {"scheduler.": (56, 45)} if os.environ.get("PLACEMENT_FILE") else {}

for prefix, (spot_x, spot_y) in SPOTS.items():
    fixed = 0
    for name, cell in sorted(CELLS, key=lambda item: item[0]):
        if name.startswith(prefix) and cell.type == "TRELLIS_FF" and cell.bel is None and not clustered(cell):
            bind_near(cell, spot_x, spot_y)
            fixed += 1
    print(f"floorplan: {fixed} flip-flops of {prefix.rstrip('.')} fixed around ({spot_x}, {spot_y})")

# POOL RAMS
# Each word of the page pool is read through a crossbar of its own: half
# register (h, j) takes pairs (h, j) and (h + 1, j), and output register
# (l, j) takes halves (l, j) and (l + 2, j). The four pairs of a word are
# therefore bound side by side, each pair's two DP16KD together, and the
# placer pulls the crossbar registers in beside them. Left to the placer,
# the words spread over the whole die and router1 did not finish.
# Groups go in the order 0, 1, 3, 2 along the row, so that every half
# register lies within two pairs of both of its sources.
# Row 46 runs under the lanes and row 70 lies toward the receiver, which
# writes the pool. Rows 22 and 46 routed too, but drew the flow-state engine
# down into the pool and missed clk_core on every seed tried.
POOL_ROWS = (46, 70)                                # words 0 to 3, then 4 to 7
POOL_COLUMNS = (22, 93)
POOL_GROUP_ORDER = (0, 1, 3, 2)
PAIRS_PER_GROUP = 8

if os.environ.get("POOL_FLOORPLAN", "1") == "1":
    sites = {row: [] for row in POOL_ROWS}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            place = ctx.getBelLocation(bel)
            if place.y in sites and POOL_COLUMNS[0] <= place.x <= POOL_COLUMNS[1]:
                sites[place.y].append((place.x, bel))
    words_per_row = PAIRS_PER_GROUP // len(POOL_ROWS)
    for row, found in sites.items():
        found.sort()
        if len(found) < 2 * len(POOL_GROUP_ORDER) * words_per_row:
            raise SystemExit(f"floorplan: {len(found)} DP16KD sites in row {row}, x {POOL_COLUMNS[0]} to {POOL_COLUMNS[1]}")

    memories = {}
    for name, cell in CELLS:
        if cell.type == "DP16KD" and name.startswith("pool.g_pair["):
            pair = int(name[len("pool.g_pair["):name.index("]")])
            memories.setdefault(pair, []).append((name, cell))
    if len(memories) != len(POOL_GROUP_ORDER) * PAIRS_PER_GROUP \
            or any(len(cells) != 2 for cells in memories.values()):
        raise SystemExit("floorplan: the page pool does not have 32 pairs of two DP16KD")

    bound = 0
    for pair, cells in sorted(memories.items()):
        group, word = divmod(pair, PAIRS_PER_GROUP)
        row = POOL_ROWS[word // words_per_row]
        first = (word % words_per_row * len(POOL_GROUP_ORDER) + POOL_GROUP_ORDER.index(group)) * 2
        for (name, cell), (_, bel) in zip(sorted(cells), sites[row][first:first + 2]):
            if cell.bel is not None or not ctx.checkBelAvail(bel):
                raise SystemExit(f"floorplan: {bel} is not free for {name}")
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if not ctx.isBelLocationValid(bel, False):
                raise SystemExit(f"floorplan: {name} is not valid at {bel}")
            bound += 1
    print(f"floorplan: {bound} pool DP16KD bound in rows {POOL_ROWS[0]} and {POOL_ROWS[1]}")
