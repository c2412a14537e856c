import argparse
import json
import sys

# Ports that stop or reset a running clock. A LUT in front of one can pulse
# while its inputs change together, so each must come straight from a
# flip-flop or be tied to a constant.
CONTROLS = {"ECLKSYNCB": "STOP", "CLKDIVF": "RST"}
CONSTANTS = {"0", "1"}


def top_module(netlist):
    tops = [name for name, module in netlist.get("modules", {}).items()
            if int(str(module.get("attributes", {}).get("top", "0")) or "0", 2)]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules in the netlist, expected one")
    return tops[0], netlist["modules"][tops[0]]


def drivers_of(module):
    drivers = {}
    for name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for bit in bits:
                    drivers.setdefault(bit, []).append((cell["type"], name, port))
    for name, port in module.get("ports", {}).items():
        if port.get("direction") in ("input", "inout"):
            for bit in port.get("bits", []):
                drivers.setdefault(bit, []).append(("top-level port", name, port["direction"]))
    return drivers


def main():
    parser = argparse.ArgumentParser(description="Edge clock STOP and divider RST driven by a flip-flop or a constant")
    parser.add_argument("netlist", help="Yosys JSON netlist of the synthesized image")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as stream:
            netlist = json.load(stream)
        name, module = top_module(netlist)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {arguments.netlist}: {error}")
        return 1

    print(f"== {arguments.netlist} ({name})")
    drivers = drivers_of(module)
    failed = False
    found = {kind: 0 for kind in CONTROLS}
    for cell_name, cell in sorted(module.get("cells", {}).items()):
        port = CONTROLS.get(cell["type"])
        if port is None:
            continue
        found[cell["type"]] += 1
        bits = cell.get("connections", {}).get(port)
        if not bits:
            print(f"  FAIL {cell['type']} {cell_name} {port}: not connected")
            failed = True
            continue
        for bit in bits:
            if bit in CONSTANTS:
                print(f"  PASS {cell['type']} {cell_name} {port}: constant {bit}")
                continue
            sources = drivers.get(bit, [])
            if len(sources) == 1 and sources[0][0] == "TRELLIS_FF" and sources[0][2] == "Q":
                print(f"  PASS {cell['type']} {cell_name} {port}: TRELLIS_FF {sources[0][1]} Q")
                continue
            text = ", ".join(f"{kind} {source} {output}" for kind, source, output in sources)
            print(f"  FAIL {cell['type']} {cell_name} {port}: " + (f"driven by {text}" if text else "no driver"))
            failed = True
    for kind, count in found.items():
        if count == 0:
            print(f"  FAIL no {kind} in the netlist")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
