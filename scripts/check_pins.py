#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
TOP = "normalizer_top"

VCCIO = {"LVDS": "2.5 V", "LVCMOS25": "2.5 V", "LVCMOS33": "3.3 V"}
LVDS_BANKS = {2, 3, 6, 7}
BOOT_FLASH = {"SN/CSN", "D0/MOSI/IO0", "D1/MISO/IO1", "D2/IO2", "D3/IO3"}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "OPENDRAIN", "TERMINATION",
              "DIFFRESISTOR", "CLAMP", "HYSTERESIS"}
TABLE_TITLE = "Pin table"
TABLE_COLUMNS = ["Port", "Direction", "Standard", "Ball", "Complement", "Bank", "PIO", "Function"]
PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}


class CannotCheck(Exception):
    pass


class Faults:
    def __init__(self):
        self.items = []

    def add(self, kind, message):
        self.items.append((kind, message))


class Ball:
    def __init__(self, name, row, col, pio, metadata, last_row, last_col):
        self.name = name
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = metadata["bank"]
        self.function = metadata.get("function", "")
        if row == 0:
            self.pio_name = f"PT{col}{pio}"
        elif row == last_row:
            self.pio_name = f"PB{col}{pio}"
        elif col == 0:
            self.pio_name = f"PL{row}{pio}"
        elif col == last_col:
            self.pio_name = f"PR{row}{pio}"
        else:
            raise CannotCheck(f"ball {name} is not on an edge of the die")
        self.complement = None


# DEVICE DATA

def find_database():
    override = os.environ.get("TRELLIS_DB")
    if override:
        candidates = [Path(override)]
    else:
        candidates = []
        ecppack = shutil.which("ecppack")
        if ecppack:
            prefix = Path(os.path.realpath(ecppack)).parent.parent
            candidates.append(prefix / "share" / "trellis" / "database")
        candidates += [Path("/usr/local/share/trellis/database"), Path("/usr/share/trellis/database")]
    for folder in candidates:
        iodb = folder / "ECP5" / DEVICE / "iodb.json"
        if iodb.is_file():
            return iodb
    looked = ", ".join(str(folder) for folder in candidates)
    raise CannotCheck(f"Trellis database for {DEVICE} not found (looked in {looked}); "
                      "set TRELLIS_DB to the Trellis database folder")


def load_package(iodb_path):
    try:
        iodb = json.loads(Path(iodb_path).read_text())
        pins = iodb["packages"][PACKAGE]
        metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    except (OSError, ValueError, KeyError) as error:
        raise CannotCheck(f"cannot read {PACKAGE} from {iodb_path}: {error}")
    last_row = max(m["row"] for m in metadata.values())
    last_col = max(m["col"] for m in metadata.values())

    balls = {}
    by_site = {}
    for name, pin in pins.items():
        site = (pin["row"], pin["col"], pin["pio"])
        if site not in metadata:
            raise CannotCheck(f"ball {name} has no PIO metadata in {iodb_path}")
        ball = Ball(name, *site, metadata[site], last_row, last_col)
        balls[name] = ball
        by_site[site] = ball
    for ball in balls.values():
        partner = by_site.get((ball.row, ball.col, PARTNER[ball.pio]))
        ball.complement = partner.name if partner else None
    return balls


# TOP-LEVEL PORTS

def port_header(text, module):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{module}\b", text)
    if not match:
        raise CannotCheck(f"module {module} not found")
    position = match.end()

    def skip_group(position):
        depth = 0
        for index in range(position, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    return index + 1
        raise CannotCheck(f"unbalanced parentheses in the header of {module}")

    rest = text[position:].lstrip()
    position = len(text) - len(rest)
    if rest.startswith("#"):
        position = skip_group(text.index("(", position))
        rest = text[position:].lstrip()
        position = len(text) - len(rest)
    if not rest.startswith("("):
        raise CannotCheck(f"module {module} has no ANSI port list")
    end = skip_group(position)
    rest = text[end:].lstrip()
    if not rest.startswith(";"):
        raise CannotCheck(f"port list of {module} is not followed by ';'")
    return text[match.start():end] + ";\nendmodule\n"


def read_ports(top_path, module=TOP):
    # Elaborate only the port header, so that the body and its submodules
    # never stop the check.
    yosys = shutil.which("yosys")
    if not yosys:
        raise CannotCheck("yosys not found on PATH")
    try:
        header = port_header(Path(top_path).read_text(), module)
    except OSError as error:
        raise CannotCheck(f"cannot read {top_path}: {error}")

    with tempfile.TemporaryDirectory() as scratch:
        stub = Path(scratch) / "ports.sv"
        netlist = Path(scratch) / "ports.json"
        stub.write_text(header)
        script = f"read_slang {stub}; hierarchy -top {module}; write_json {netlist}"
        result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not netlist.is_file():
            detail = (result.stderr or result.stdout).strip().splitlines()
            raise CannotCheck(f"yosys could not elaborate the ports of {module} in {top_path}: "
                              + (detail[-1] if detail else "no output"))
        design = json.loads(netlist.read_text())

    ports = {}
    for name, port in design["modules"][module]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            ports[name] = port["direction"]
        else:
            for index in range(offset, offset + width):
                ports[f"{name}[{index}]"] = port["direction"]
    return ports


# CONSTRAINTS

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"\s]+)"\s+SITE\s+"([^"\s]+)"\s*;')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"\s]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;')
FREQUENCY = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"\s]+)"\s+[0-9]+(?:\.[0-9]+)?\s+(?:MHZ|KHZ|HZ)\s*;',
                       re.I)


class Constraints:
    def __init__(self, path):
        self.path = path
        self.site = {}
        self.attributes = defaultdict(dict)
        self.line = {}
        self.clock_ports = []


def read_constraints(lpf_path, faults):
    try:
        lines = Path(lpf_path).read_text().splitlines()
    except OSError as error:
        raise CannotCheck(f"cannot read {lpf_path}: {error}")

    constraints = Constraints(lpf_path)
    for number, raw in enumerate(lines, 1):
        where = f"{lpf_path}:{number}"
        line = re.sub(r"#.*|//.*", "", raw).strip()
        if not line:
            continue

        match = LOCATE.fullmatch(line)
        if match:
            port, ball = match.groups()
            if port in constraints.site:
                faults.add("duplicate", f"{where}: second LOCATE for {port} "
                           f"(first on line {constraints.line[port]})")
            else:
                constraints.site[port] = ball
                constraints.line[port] = number
            continue

        match = IOBUF.fullmatch(line)
        if match:
            port = match.group(1)
            for setting in match.group(2).split():
                key, value = setting.split("=", 1)
                if key not in IOBUF_KEYS:
                    faults.add("syntax", f"{where}: unknown IOBUF attribute {key}")
                elif key in constraints.attributes[port]:
                    faults.add("duplicate", f"{where}: {key} of {port} set twice")
                else:
                    constraints.attributes[port][key] = value
            constraints.line.setdefault(port, number)
            continue

        match = FREQUENCY.fullmatch(line)
        if match:
            if match.group(1).upper() == "PORT":
                constraints.clock_ports.append((match.group(2), number))
            continue

        faults.add("syntax", f"{where}: cannot parse '{raw.strip()}'")
    return constraints


# FROZEN TABLE

def read_table(plan_path, faults):
    try:
        lines = Path(plan_path).read_text().splitlines()
    except OSError as error:
        raise CannotCheck(f"cannot read {plan_path}: {error}")

    start = None
    for index in range(len(lines) - 1):
        underline = lines[index + 1].strip()
        if (lines[index].strip() == TABLE_TITLE and underline
                and set(underline) <= set("=-~^") and len(underline) >= len(TABLE_TITLE)):
            start = index + 2
            break
    if start is None:
        raise CannotCheck(f"no '{TABLE_TITLE}' section in {plan_path}")
    borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3:
        raise CannotCheck(f"no complete simple table under '{TABLE_TITLE}' in {plan_path}")
    top, middle, bottom = borders[:3]

    spans = [match.span() for match in re.finditer(r"=+", lines[top])]

    def cells(line):
        padded = line.ljust(spans[-1][1])
        values = [padded[begin:end].strip() for begin, end in spans[:-1]]
        values.append(padded[spans[-1][0]:].strip())
        return values

    header = cells(lines[top + 1])
    if header != TABLE_COLUMNS or middle != top + 2:
        raise CannotCheck(f"pin table in {plan_path} must have the columns {', '.join(TABLE_COLUMNS)}")

    rows = {}
    for number in range(middle + 1, bottom):
        line = lines[number]
        if not line.strip():
            continue
        where = f"{plan_path}:{number + 1}"
        for begin, _ in spans[1:]:
            if begin < len(line) and line[begin - 1] != " ":
                faults.add("table", f"{where}: text crosses a column boundary")
                break
        row = dict(zip(TABLE_COLUMNS, cells(line)))
        row["where"] = where
        if row["Port"] in rows:
            faults.add("table", f"{where}: second row for {row['Port']}")
            continue
        rows[row["Port"]] = row
    return rows


# CHECKS

def check(ports, constraints, table, balls, faults, module=TOP):
    for port, number in sorted(constraints.clock_ports):
        if port not in ports:
            faults.add("unknown-port", f"{constraints.path}:{number}: FREQUENCY names {port}, "
                       f"which is not a port of {module}")
    for port in sorted(set(constraints.site) | set(constraints.attributes)):
        if port not in ports:
            where = f"{constraints.path}:{constraints.line[port]}"
            faults.add("unknown-port", f"{where}: {port} is not a port of {module}")

    # standards and sites
    claims = defaultdict(list)
    levels = defaultdict(lambda: defaultdict(list))
    for port, direction in ports.items():
        site = constraints.site.get(port)
        standard = constraints.attributes.get(port, {}).get("IO_TYPE")
        if site is None:
            faults.add("no-pin", f"{port} has no LOCATE COMP")
        if standard is None:
            faults.add("no-standard", f"{port} has no IOBUF IO_TYPE")
        elif standard not in VCCIO:
            faults.add("bad-standard", f"{port} has IO_TYPE={standard}, expected one of {', '.join(VCCIO)}")
            standard = None
        elif standard == "LVDS" and direction == "inout":
            faults.add("bad-standard", f"{port} is an inout and cannot be LVDS")
        if site is None:
            continue
        ball = balls.get(site)
        if ball is None:
            faults.add("not-a-ball", f"{port} on {site}, which is not a ball of {PACKAGE}")
            continue

        claims[ball.name].append(port)
        if ball.function in BOOT_FLASH:
            faults.add("config-pin", f"{port} on {ball.name} ({ball.function}), a boot flash pin of bank 8")
        if standard is None:
            continue
        levels[ball.bank][VCCIO[standard]].append(port)

        if standard == "LVDS":
            if ball.complement:
                claims[ball.complement].append(f"{port} (complement)")
            if direction == "output" and (ball.bank not in LVDS_BANKS or ball.pio != "A"):
                faults.add("lvds-site", f"LVDS output {port} on {ball.name} ({ball.pio_name}, bank {ball.bank}) "
                           "is not the true side of an A/B pair in bank 2, 3, 6 or 7")
            if direction == "input" and (ball.bank not in LVDS_BANKS or ball.pio not in ("A", "C")):
                faults.add("lvds-site", f"LVDS input {port} on {ball.name} ({ball.pio_name}, bank {ball.bank}) "
                           "is not a true side (A or C) in bank 2, 3, 6 or 7")

    for name, owners in sorted(claims.items()):
        if len(owners) > 1:
            faults.add("shared-ball", f"ball {name} is claimed by {', '.join(owners)}")
    for bank, by_level in sorted(levels.items()):
        if len(by_level) > 1:
            examples = []
            for level, owners in sorted(by_level.items()):
                others = f" and {len(owners) - 1} more" if len(owners) > 1 else ""
                examples.append(f"{level} for {owners[0]}{others}")
            faults.add("bank-vccio", f"bank {bank} needs two VCCIO levels: {'; '.join(examples)}")

    # frozen table
    for port, row in table.items():
        where = row["where"]
        if port not in ports:
            faults.add("table", f"{where}: {port} is not a port of {module}")
        elif row["Direction"] != ports[port]:
            faults.add("table", f"{where}: {port} is listed as {row['Direction']}, the top level has {ports[port]}")
        ball = balls.get(row["Ball"])
        if ball is None:
            faults.add("table", f"{where}: {row['Ball']} is not a ball of {PACKAGE}")
        else:
            expected = {
                "Complement": (ball.complement or "") if row["Standard"] == "LVDS" else "",
                "Bank": str(ball.bank),
                "PIO": ball.pio_name,
                "Function": ball.function,
            }
            for column, value in expected.items():
                if row[column] != value:
                    faults.add("table", f"{where}: {column} of {port} on {ball.name} is '{row[column]}', "
                               f"the device has '{value}'")

        site = constraints.site.get(port)
        standard = constraints.attributes.get(port, {}).get("IO_TYPE")
        if site is None:
            faults.add("frozen-missing", f"{port} is frozen on {row['Ball']} but has no LOCATE COMP")
            continue
        if site != row["Ball"]:
            faults.add("frozen-changed", f"{port} is on {site}, frozen on {row['Ball']}")
        if standard is not None and standard != row["Standard"]:
            faults.add("frozen-changed", f"{port} is {standard}, frozen as {row['Standard']}")
    for port in sorted(constraints.site):
        if port in ports and port not in table:
            faults.add("unfrozen", f"{port} on {constraints.site[port]} is missing from the frozen pin table")
    return claims


def summary(ports, claims, balls):
    per_bank = defaultdict(int)
    for name in claims:
        if name in balls:
            per_bank[balls[name].bank] += 1
    size = defaultdict(int)
    for ball in balls.values():
        size[ball.bank] += 1
    banks = ", ".join(f"bank {bank} {per_bank[bank]}/{size[bank]}" for bank in sorted(size))
    return f"{len(ports)} port bits on {len(claims)} of {len(balls)} balls ({banks})"


def main():
    parser = argparse.ArgumentParser(description=f"Check the pin constraints of {TOP} against the "
                                     f"{PACKAGE} package and the frozen pin table.")
    parser.add_argument("--lpf", default=ROOT / "constraints" / "normalizer.lpf")
    parser.add_argument("--plan", default=ROOT / "doc" / "pin_plan.rst")
    parser.add_argument("--top", default=ROOT / "rtl" / "normalizer_top.sv")
    parser.add_argument("--module", default=TOP)
    args = parser.parse_args()

    faults = Faults()
    try:
        balls = load_package(find_database())
        ports = read_ports(args.top, args.module)
        constraints = read_constraints(args.lpf, faults)
        table = read_table(args.plan, faults)
        claims = check(ports, constraints, table, balls, faults, args.module)
    except CannotCheck as error:
        print(f"check_pins: cannot check: {error}")
        return 2

    for kind, message in faults.items:
        print(f"check_pins: {kind}: {message}")
    if faults.items:
        count = len(faults.items)
        print(f"check_pins: FAILED with {count} fault{'s' if count > 1 else ''}")
        return 1
    print(f"check_pins: ok, {summary(ports, claims, balls)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
