import argparse
import json
import re
import sys

# The link FIFO RAMs of the unit alone and of the whole image
RAM_CELLS = r"(^|\.)g_ram\[\d+\]\.ram$"
RAM_TYPES = ("DP16KD", "PDPW16KD")
# Cells whose outputs follow their inputs within a cycle
COMBINATIONAL = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_")
HEADER = re.compile(r"Critical path report for cross-domain path '(.+?)' -> '(.+?)':")
SOURCE = re.compile(r"Info:\s+clk-to-q\s+[0-9.]+\s+[0-9.]+ Source (\S+)\.(\w+)$")


def clock_name(event):
    match = re.search(r"(?:\$glbnet\$)?([A-Za-z_][A-Za-z_0-9]*)$", event.split()[-1])
    return match.group(1) if match else event


def top_module(netlist):
    return max(netlist["modules"].values(), key=lambda module: len(module.get("cells", {})))


def read_cone(module, cells):
    """Registers and RAMs that the FIFO RAMs' outputs reach through logic alone."""
    users = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    users.setdefault(bit, []).append((name, port))

    rams = [name for name, cell in module["cells"].items() if cell["type"] in RAM_TYPES and re.search(cells, name)]
    pending = []
    for name in rams:
        cell = module["cells"][name]
        for port, bits in cell["connections"].items():
            if port.startswith("DO") and cell["port_directions"].get(port) == "output":
                pending += [bit for bit in bits if isinstance(bit, int)]

    seen, endpoints = set(pending), set()
    while pending:
        bit = pending.pop()
        for name, port in users.get(bit, []):
            cell = module["cells"][name]
            if cell["type"] not in COMBINATIONAL:
                endpoints.add(name)
                continue
            for out_port, bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) == "output":
                    for out_bit in bits:
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            pending.append(out_bit)
    return rams, endpoints


def check_report(report_path, netlist_path, cells, read_clock):
    with open(netlist_path) as stream:
        rams, endpoints = read_cone(top_module(json.load(stream)), cells)
    if not rams or not endpoints:
        print(f"  FAIL {netlist_path}: {len(rams)} RAMs matching {cells}, {len(endpoints)} inputs behind them")
        return False

    with open(report_path) as stream:
        nets = json.load(stream).get("detailed_net_timings")
    if not nets:
        print(f"  FAIL {report_path} has no detailed net timings (nextpnr --detailed-timing-report)")
        return False

    # ARRIVALS AT THE CELLS BEHIND THE READ DATA
    # Every arrival at such a cell counts, whatever its input pin, because
    # nextpnr may move a register's data from DI to M.
    timed, crossed = set(), set()
    for net in nets:
        launch = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            if endpoint["cell"] not in endpoints:
                continue
            capture = clock_name(endpoint["event"])
            if launch != read_clock or capture != read_clock:
                crossed.add(endpoint["cell"])
                print(f"  FAIL {net['net']} into {endpoint['cell']}.{endpoint['port']}: "
                      f"launched by {launch}, captured by {capture}")
            else:
                timed.add(endpoint["cell"])

    untimed = endpoints - timed - crossed
    for name in sorted(untimed)[:10]:
        print(f"  FAIL {name} has no timed arrival")
    print(f"  {len(rams)} FIFO RAMs, {len(endpoints)} cells behind their outputs: "
          f"{len(timed - crossed)} reached from {read_clock} alone, {len(crossed)} from another clock, "
          f"{len(untimed)} with no timed arrival")
    return not crossed and not untimed


def check_log(path, cells, read_clock):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not any("Info: Routing complete." in line for line in lines):
        print(f"  FAIL {path} does not reach the end of routing")
        return False

    ok = True
    pairs = 0
    for index, line in enumerate(lines):
        header = HEADER.search(line)
        if not header or clock_name(header.group(2)) != read_clock or clock_name(header.group(1)) == read_clock:
            continue
        pairs += 1
        for following in lines[index + 1:index + 4]:
            source = SOURCE.search(following)
            if source and re.search(cells, source.group(1)) and source.group(2).startswith("DO"):
                ok = False
                print(f"  FAIL {header.group(1)} -> {header.group(2)} starts at {source.group(1)}.{source.group(2)}")
    print(f"  {pairs} cross-domain path reports into {read_clock} in the log, "
          f"none from a FIFO RAM output: {'yes' if ok else 'no'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Fail if any input fed by the link FIFO RAMs' read data is "
                                                 "reached from a clock other than the read clock")
    parser.add_argument("report", help="nextpnr JSON report written with --detailed-timing-report")
    parser.add_argument("netlist", help="the Yosys JSON netlist that nextpnr placed")
    parser.add_argument("--log", help="the nextpnr log of the same run, whose cross-domain reports are checked too")
    parser.add_argument("--cells", default=RAM_CELLS, help="regular expression of the FIFO RAM cell names")
    parser.add_argument("--read-clock", default="clk_tx")
    arguments = parser.parse_args()

    print(f"== {arguments.report}")
    ok = check_report(arguments.report, arguments.netlist, arguments.cells, arguments.read_clock)
    if arguments.log:
        ok = check_log(arguments.log, arguments.cells, arguments.read_clock) and ok
    print("fifo-read-clock: PASS" if ok else "fifo-read-clock: FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
