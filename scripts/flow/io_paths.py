import os

CLOCK_TYPES = ("ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "CLKDIVF", "DCCA", "EHXPLLL")
LOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
PARAMETERS = ("MODE", "OUTREG.OUTREGMODE", "INREG.INREGMODE", "DELAY.DEL_VALUE")

user_index = {}


def users_of(net):
    # Global nets have tens of thousands of users, so each is indexed once
    if net.name not in user_index:
        table = {}
        for index in range(len(net.users)):
            user = net.users[index]
            table[(user.cell.name, user.port)] = user
        user_index[net.name] = table
    return user_index[net.name]


def arc(lines, net, sink_cell, sink_port):
    user = users_of(net).get((sink_cell, sink_port))
    if user is None or net.driver.cell is None:
        return
    if len(net.wires) == 0:
        lines.append(f"unrouted\t{net.name}")
        return
    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    lines.append(f"arc\t{net.name}\t{net.driver.cell.name}\t{net.driver.port}\t{sink_cell}\t{sink_port}\t{delay:.3f}")


# ROUTED ARCS
# nextpnr-ecp5 --run gives ctx with the routed json loaded. Every arc into
# an input pin of an I/O, I/O logic or clock cell is written, and every arc
# out of an I/O logic cell.
lines = []
for cell_name, cell in ctx.cells:
    kind = cell.type
    if kind not in ("TRELLIS_IO",) + LOGIC_TYPES + CLOCK_TYPES:
        continue
    bel = str(cell.bel) if cell.bel is not None else "-"
    settings = []
    for key in PARAMETERS:
        if key in cell.params:
            settings.append(f"{key}={cell.params[key]}")
    if kind == "TRELLIS_IO":
        pad = cell.ports["B"].net if "B" in cell.ports else None
        settings.append(f"PORT={pad.name if pad is not None else '-'}")
        settings.append(f"IO_TYPE={cell.attrs['IO_TYPE'] if 'IO_TYPE' in cell.attrs else '-'}")
    lines.append(f"cell\t{cell_name}\t{kind}\t{bel}\t{' '.join(settings)}")

    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.name in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
            continue
        if port.type == PortType.PORT_IN:
            arc(lines, net, cell_name, port_name)
        elif kind in LOGIC_TYPES:
            for (sink_cell, sink_port) in sorted(users_of(net)):
                arc(lines, net, sink_cell, sink_port)

with open(os.environ.get("IO_PATHS", "io_paths.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
