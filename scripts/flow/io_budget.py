#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# Board and far-end figures of the specification's interface timing budgets
# (section Interface timing budgets), all assumed, in ns. The device figures
# come from the routed image and the Trellis timing database.
ASSUMED = {
    "host_jitter": 0.30,      # ingress data against rx_clk, peak to peak
    "board_isi": 0.15,        # either link, peak to peak
    "drift": 0.15,            # trained sample point after training
    "edge_skew": 0.10,        # across one bank's edge clock
    "bridge_skew": 0.35,      # bank 3 edge clock against bank 2
    "tap": 0.025,             # DELAYF step, 128 steps
    "tx_jitter": 0.15,        # egress data against its forwarded clock
    "engine_aperture": 0.40,
    "engine_step": 0.10,
    "leaf_skew": 0.05,        # clk_core at the four credit I/O registers
    "crd_board": 0.50,        # crd_clk against a credit data trace
    "crd_asymmetry": 0.30,    # LVCMOS25 rise against fall on crd_clk
    "core_jitter": 0.10,      # clk_core period jitter
    "host_setup": 2.00,
    "host_hold": 1.00,
}
TX_ALIGNED = 0.16             # ODDRX2F data against clock at the pins, either way (data sheet)
STEP_TAPS = 4                 # taps per training step of the ingress aligner
ALIGN_BITS = 4                # the aligner resolves offsets from 3 bits one way to 4 the other

PERIOD = {"clk_rx": 8.0, "clk_core": 11.111, "clk_tx": 6.667}
UI = {"ingress": 2.0, "egress": 1.6667}
INGRESS = [f"rx_data[{pair}]" for pair in range(16)] + ["rx_frame"]
EGRESS = {link: [f"tx{link}_data[{pair}]" for pair in range(8)] + [f"tx{link}_frame"] for link in (0, 1)}
CREDIT = ["crd_cell", "crd_win", "rx_ready"]
PLAIN_INPUTS = ["eng_status[0]", "eng_status[1]", "reset_n", "ref_clk"]
PLL_COUNT = 3


class Image:
    def __init__(self):
        self.cells = {}           # name -> (type, bel, settings)
        self.arcs = []            # (net, driver, driver port, sink, sink port, delay)
        self.ports = {}           # top-level port -> I/O cell
        self.faults = []

    def into(self, sink, port):
        return [arc for arc in self.arcs if arc[3] == sink and arc[4] == port]

    def out_of(self, driver, ports):
        return [arc for arc in self.arcs if arc[1] == driver and arc[2] in ports]

    def fail(self, text):
        self.faults.append(text)


def read_paths(path):
    image = Image()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) == 5:
            settings = dict(item.split("=", 1) for item in fields[4].split() if "=" in item)
            image.cells[fields[1]] = (fields[2], fields[3], settings)
            if fields[2] == "TRELLIS_IO":
                image.ports[settings.get("PORT", "-")] = fields[1]
        elif fields[0] == "arc" and len(fields) == 7:
            try:
                image.arcs.append(tuple(fields[1:6]) + (float(fields[6]),))
            except ValueError:
                image.fail(f"line {number}: delay is not a number: {line}")
        elif fields[0] == "unrouted" and len(fields) == 2:
            image.fail(f"net {fields[1]} is not routed")
        else:
            image.fail(f"line {number}: unparsed: {line}")
    return image


def cell_figures(database):
    cells_file = pathlib.Path(database) / "ECP5" / "timing" / "speed_8" / "cells.json"
    cells = json.loads(cells_file.read_text())

    def path(key, source, sink):
        for entry in cells[key]:
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return min(entry["rising"]) / 1000, max(entry["rising"]) / 1000
        raise KeyError(f"{key} {source} -> {sink}")

    def check(key, pin):
        for entry in cells[key]:
            if entry["type"] == "SetupHold" and entry["pin"] == pin:
                return max(entry["setup"]) / 1000, max(entry["hold"]) / 1000
        raise KeyError(f"{key} {pin}")

    return {
        "lvds_in": path("PIO:IOTYPE=LVDS", "PAD", "PADDI"),
        "lvds_out": path("PIO:IOTYPE=LVDS", "PADDO", "PAD"),
        "lvcmos25_out": path("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD"),
        "iddr_di": check("IOLOGIC:MODE=IDDRX2F", "DI"),
        "iddr_out": path("IOLOGIC:MODE=IDDRX2F", "CLK", "RXDATA0"),
        "oddr_out": path("IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO"),
        "oddr_in": check("IOLOGIC:MODE=ODDRX2F", "TXDATA0"),
        "oreg_out": path("IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
        "oreg_in": check("IOLOGIC:MODE=OREG", "TXDATA0"),
        "slice_out": path("SLOGICB", "CLK", "Q0"),
    }


def logic_of(image, port):
    # The I/O logic that an I/O cell feeds or is fed by
    io = image.ports.get(port)
    if io is None:
        image.fail(f"{port}: no I/O cell")
        return None, None
    for arc in image.arcs:
        if (arc[1] == io and arc[2] == "O" and image.cells.get(arc[3], ("",))[0] in ("IOLOGIC", "SIOLOGIC")) or \
           (arc[3] == io and arc[4] == "IOLDO" and image.cells.get(arc[1], ("",))[0] in ("IOLOGIC", "SIOLOGIC")):
            return io, arc[1] if arc[3] == io else arc[3]
    return io, None


def clock_chain(image, sink, port):
    # Cells and routed delay from the sink's clock pin back to a pad or PLL
    chain, delay = [], 0.0
    while True:
        arcs = image.into(sink, port)
        if not arcs:
            return chain, delay
        net, driver, _, _, _, arc_delay = arcs[0]
        delay += arc_delay
        chain.append(driver)
        kind = image.cells.get(driver, ("",))[0]
        if kind in ("TRELLIS_ECLKBUF", "ECLKSYNCB"):
            sink, port = driver, "ECLKI"
        elif kind == "ECLKBRIDGECS":
            sink, port = driver, "CLK0"
        elif kind == "DCCA":
            sink, port = driver, "CLKI"
        else:
            return chain, delay


def show(name, value, limit=None, unit="ns"):
    verdict = ""
    if limit is not None:
        verdict = "  PASS" if value >= limit else "  FAIL"
    print(f"  {name:58s} {value:7.3f} {unit}{verdict}")
    return limit is None or value >= limit


def ingress(image, figures):
    print("== ingress")
    good = True
    rx_clk = image.ports.get("rx_clk")
    buffers, pad_delays, fabric = set(), [], []
    for port in INGRESS:
        io, logic = logic_of(image, port)
        if logic is None:
            image.fail(f"{port}: not captured in an I/O logic cell")
            continue
        if image.cells[logic][2].get("MODE") != "IDDRXN":
            image.fail(f"{port}: I/O logic mode {image.cells[logic][2].get('MODE')}, not IDDRXN")
        chain, clock_route = clock_chain(image, logic, "ECLK")
        if len(chain) < 3 or chain[-1] != rx_clk or image.cells[chain[1]][0] != "ECLKSYNCB":
            image.fail(f"{port}: ECLK is not rx_clk through ECLKSYNCB and an edge clock buffer ({' <- '.join(chain)})")
            continue
        buffers.add(chain[0])
        pad_delays.append(sum(arc[5] for arc in image.into(logic, "PADDI")))
        fabric += [arc[5] for arc in image.out_of(logic, ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3"))]
    if len(buffers) > 1:
        image.fail(f"ingress pairs on {len(buffers)} edge clock buffers")
    if not pad_delays or not fabric:
        image.fail("ingress: no routed pair")
        return False

    ui = UI["ingress"]
    setup, hold = figures["iddr_di"]
    show("LVDS pad to PADDI (Trellis)", figures["lvds_in"][1])
    show("PADDI to I/O logic, largest (routed)", max(pad_delays))
    show("PADDI to I/O logic, spread over 17 pairs (routed)", max(pad_delays) - min(pad_delays))
    show("rx_clk pad to ECLK of the I/O logic (routed)", clock_route)
    show("IDDRX2F setup plus hold at ECLK (Trellis)", setup + hold)
    eye = ui - ASSUMED["host_jitter"] - ASSUMED["board_isi"] - setup - hold
    show("eye seen by training", eye)
    taps_range = 127 * ASSUMED["tap"]
    show("DELAYF range, 127 steps", taps_range)

    # A whole eye lies inside the range when the range exceeds one UI by the
    # eye. Otherwise the longest clean run can be an eye cut at one end, and
    # its middle is then nearer the cut end.
    usable = eye if eye <= taps_range - ui else (eye + taps_range - ui) / 2
    show("longest clean run that training is sure to find", usable)
    quantum = STEP_TAPS * ASSUMED["tap"] / 2
    good &= show("margin each side after training and drift", usable / 2 - quantum - ASSUMED["drift"], 0.0)
    offset = 2 * ui + taps_range + ASSUMED["edge_skew"] + (max(pad_delays) - min(pad_delays)) + 2 * quantum
    good &= show("bit alignment: 4 UI less the largest pair-to-frame offset", ALIGN_BITS * ui - offset, 0.0)
    good &= show("clk_rx setup, I/O logic to first fabric register", PERIOD["clk_rx"] - figures["iddr_out"][1]
                 - max(fabric), 0.0)
    return good


def egress(image, figures):
    print("== egress")
    good = True
    ui = UI["egress"]
    fabric = []
    for link, ports in EGRESS.items():
        clock_io, clock_logic = logic_of(image, f"tx{link}_clk")
        if clock_logic is None:
            image.fail(f"tx{link}_clk: not launched from an I/O logic cell")
            continue
        clock_chain_cells, _ = clock_chain(image, clock_logic, "ECLK")
        clock_buffer = clock_chain_cells[0] if clock_chain_cells else None
        worst, crossing = 0.0, 0
        for port in ports:
            io, logic = logic_of(image, port)
            if logic is None:
                image.fail(f"{port}: not launched from an I/O logic cell")
                continue
            if image.cells[logic][2].get("MODE") != "ODDRXN":
                image.fail(f"{port}: I/O logic mode {image.cells[logic][2].get('MODE')}, not ODDRXN")
            chain, _ = clock_chain(image, logic, "ECLK")
            if not chain or "ECLKBRIDGECS" not in [image.cells[cell][0] for cell in chain]:
                image.fail(f"{port}: ECLK does not come through ECLKBRIDGECS ({' <- '.join(chain)})")
                continue
            routed = abs(sum(a[5] for a in image.into(io, "IOLDO")) - sum(a[5] for a in image.into(clock_io, "IOLDO")))
            skew = TX_ALIGNED + ASSUMED["edge_skew"] + routed
            if chain[0] != clock_buffer:
                skew += ASSUMED["bridge_skew"]
                crossing += 1
            worst = max(worst, skew)
            fabric += [arc[5] for arc in image.into(logic, "TXDATA0") + image.into(logic, "TXDATA1")
                       + image.into(logic, "TXDATA2") + image.into(logic, "TXDATA3")]
        print(f"  link {link}: {crossing} of {len(ports)} data and frame pairs on the other bank's edge clock")
        show(f"link {link} data against clock at the FPGA pins, either way", worst)
        show(f"link {link} offset the engine must train over, either way", (ui + worst) / ui, unit="UI")
    if not fabric:
        image.fail("egress: no routed pair")
        return False
    show("ODDRX2F ECLK to pad (Trellis)", figures["oddr_out"][1] + figures["lvds_out"][1])
    eye = ui - ASSUMED["tx_jitter"] - ASSUMED["board_isi"] - ASSUMED["engine_aperture"]
    good &= show("margin each side at the engine after training and drift",
                 eye / 2 - ASSUMED["engine_step"] / 2 - ASSUMED["drift"], 0.0)
    good &= show("clk_tx setup, fabric to ODDRX2F", PERIOD["clk_tx"] - figures["slice_out"][1] - max(fabric)
                 - figures["oddr_in"][0], 0.0)
    return good


def credit(image, figures):
    print("== credit port")
    good = True
    tiles, launch, fabric = set(), {}, []
    for port in ["crd_clk"] + CREDIT:
        io, logic = logic_of(image, port)
        if logic is None:
            image.fail(f"{port}: its register is not in an I/O logic cell")
            continue
        settings = image.cells[logic][2]
        if "OREG" not in settings.get("MODE", "") or settings.get("OUTREG.OUTREGMODE") != "FF":
            image.fail(f"{port}: I/O logic is not an output register ({settings})")
        clocks = image.into(logic, "CLK")
        if not clocks or "clk_core" not in clocks[0][0]:
            image.fail(f"{port}: I/O register is not clocked by clk_core")
        tiles.add(image.cells[logic][1].rsplit("/", 1)[0])
        launch[port] = sum(a[5] for a in clocks) + sum(a[5] for a in image.into(io, "IOLDO"))
        fabric += [arc[5] for arc in image.into(logic, "TXDATA0")]
    if len(launch) < 4:
        return False
    if len(tiles) != 1:
        image.fail(f"credit registers in {len(tiles)} I/O tiles")
    print(f"  four output registers in I/O logic of tile {sorted(tiles)[0]}")
    pad = figures["oreg_out"][1] + figures["lvcmos25_out"][1]
    spread = figures["lvcmos25_out"][1] - figures["lvcmos25_out"][0]
    routed = max(abs(launch[port] - launch["crd_clk"]) for port in CREDIT)
    skew = routed + spread + ASSUMED["leaf_skew"]
    show("clk_core to pad, OREG and LVCMOS25 (Trellis)", pad)
    show("data against crd_clk at the pins, either way", skew)
    period = PERIOD["clk_core"]
    common = skew + ASSUMED["crd_board"] + ASSUMED["core_jitter"] + ASSUMED["crd_asymmetry"]
    good &= show("host setup margin at crd_clk rising", period - common - ASSUMED["host_setup"], 0.0)
    good &= show("host hold margin at crd_clk rising", period - common - ASSUMED["host_hold"], 0.0)
    good &= show("clk_core setup, fabric to credit I/O register", period - figures["slice_out"][1] - max(fabric)
                 - figures["oreg_in"][0], 0.0)
    return good


def plain_inputs(image):
    print("== asynchronous inputs and reference clock")
    for port in PLAIN_INPUTS:
        io, logic = logic_of(image, port)
        if io is None:
            continue
        if logic is not None:
            image.fail(f"{port}: has an I/O register, the design expects a plain input")
        print(f"  {port}: plain input at {image.cells[io][1]}")
    ref = image.ports.get("ref_clk")
    plls = [cell for cell, (kind, _, _) in image.cells.items() if kind == "EHXPLLL"
            and clock_chain(image, cell, "CLKI")[0][-1:] == [ref]]
    print(f"  ref_clk reaches {len(plls)} PLLs")
    if len(plls) != PLL_COUNT:
        image.fail(f"ref_clk reaches {len(plls)} PLLs, not {PLL_COUNT}")


def main():
    parser = argparse.ArgumentParser(description="I/O timing budget figures of a routed image")
    parser.add_argument("paths", help="output of scripts/flow/io_paths.py")
    parser.add_argument("--database", default="/usr/local/share/trellis/database",
                        help="Trellis database, read in place")
    arguments = parser.parse_args()

    try:
        figures = cell_figures(arguments.database)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL Trellis timing database: {error}")
        return 1
    try:
        image = read_paths(arguments.paths)
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if not image.ports:
        image.fail("no I/O cell in the file")

    good = ingress(image, figures)
    good &= egress(image, figures)
    good &= credit(image, figures)
    plain_inputs(image)

    for fault in image.faults:
        print(f"FAIL {fault}")
    if image.faults or not good:
        return 1
    print("io-budget: every margin positive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
