import re
from dataclasses import dataclass, field

from .formats import CELL_PAYLOAD, CHANNELS, FLOWS, LINKS, READ_TAGS, STATE_WORDS

FAULTS = ("-", "FRAME", "NOCREDIT", "HPAR") + tuple(f"PPAR{k}" for k in range(7))
DOMAINS = ("clk_rx", "clk_core", "clk_sram", "clk_tx", "clk_reg", "all")

# Domains whose reset loses windows already closed, and those that also
# read the lost links' logs.
DOMAINS_WITH_DROPS = ("clk_core", "clk_sram", "clk_tx", "all")
DOMAINS_WITH_LOGS = ("clk_tx",)

# Domains that a stimulus can hold in reset across other events
DOMAINS_HELD = ("clk_tx",)

# How a read outstanding at a reset ends, by the domains that end it that way
READ_ENDS = {"aborted": ("clk_core", "clk_sram"), "dropped": ("clk_reg", "all")}

HEX_PAYLOAD = re.compile(r"[0-9a-fA-F]{%d}" % (2 * CELL_PAYLOAD))


class StimulusError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")
        self.line = line


@dataclass
class Cell:
    line: int
    flow: int
    channel: int
    sop: bool
    eop: bool
    abort: bool
    valid: int
    units: int
    seq: int
    fault: str
    payload: bytes


@dataclass
class FlowCommand:
    line: int
    flow: int
    command: int


@dataclass
class State:
    line: int
    flow: int
    word: int
    value: int


@dataclass
class RxLoss:
    line: int
    words: tuple = ()              # whole words on the pins after each of the last whole cells, newest first


@dataclass
class RxRecover:
    line: int


@dataclass
class LinkLoss:
    line: int
    link: int
    drops: list = field(default_factory=list)
    logged: list = field(default_factory=list)


@dataclass
class LinkRecover:
    line: int
    link: int


@dataclass
class Reset:
    line: int
    domain: str
    drops: list = field(default_factory=list)
    logged: list = field(default_factory=list)
    held: bool = False             # released at a later RESET_END, not at once
    read_end: tuple = ()           # (tag, status, line) of the read that the reset ended


@dataclass
class ResetEnd:
    line: int
    domain: str


@dataclass
class Idle:
    line: int
    words: int


@dataclass
class Drain:
    line: int


def _number(text, line, name, low, high):
    try:
        value = int(text, 10)
    except ValueError:
        raise StimulusError(line, f"{name} '{text}' is not a decimal number") from None
    if not low <= value <= high:
        raise StimulusError(line, f"{name} {value} outside {low} to {high}")
    return value


def _flag(text, line, name):
    return bool(_number(text, line, name, 0, 1))


def _cell(fields, line):
    if len(fields) != 10:
        raise StimulusError(line, f"CELL takes 10 fields, found {len(fields)}")
    fault = fields[8]
    if fault not in FAULTS:
        raise StimulusError(line, f"unknown fault '{fault}'")
    if not HEX_PAYLOAD.fullmatch(fields[9]):
        raise StimulusError(line, f"payload must be {2 * CELL_PAYLOAD} hex digits")
    return Cell(line=line,
                flow=_number(fields[0], line, "flow", 0, FLOWS - 1),
                channel=_number(fields[1], line, "channel", 0, CHANNELS - 1),
                sop=_flag(fields[2], line, "sop"),
                eop=_flag(fields[3], line, "eop"),
                abort=_flag(fields[4], line, "abort"),
                valid=_number(fields[5], line, "valid", 0, 63),
                units=_number(fields[6], line, "units", 0, 65535),
                seq=_number(fields[7], line, "seq", 0, 255),
                fault=fault,
                payload=bytes.fromhex(fields[9]))


def _expect(fields, count, keyword, line):
    if len(fields) != count:
        raise StimulusError(line, f"{keyword} takes {count} fields, found {len(fields)}")


def parse(text):
    items = []
    for line, raw in enumerate(text.splitlines(), start=1):
        stripped = raw.strip()
        if not stripped or stripped.startswith("#"):
            continue
        keyword, *fields = stripped.split()

        if keyword == "CELL":
            items.append(_cell(fields, line))
        elif keyword == "FLOW_CMD":
            _expect(fields, 2, keyword, line)
            items.append(FlowCommand(line, _number(fields[0], line, "flow", 0, FLOWS - 1),
                                     _number(fields[1], line, "command", 0, 3)))
        elif keyword == "STATE":
            _expect(fields, 3, keyword, line)
            items.append(State(line, _number(fields[0], line, "flow", 0, FLOWS - 1),
                               _number(fields[1], line, "word", 0, STATE_WORDS - 1),
                               _number(fields[2], line, "value", 0, 0xFFFFFFFF)))
        elif keyword == "RX_LOSS":
            if len(fields) > 2:
                raise StimulusError(line, f"RX_LOSS takes 0 to 2 fields, found {len(fields)}")
            words = tuple(_number(text, line, "words", 0, 1 << 31) for text in fields)
            items.append(RxLoss(line, words))
        elif keyword == "RX_RECOVER":
            _expect(fields, 0, keyword, line)
            items.append(RxRecover(line))
        elif keyword == "LINK_LOSS":
            _expect(fields, 1, keyword, line)
            items.append(LinkLoss(line, _number(fields[0], line, "link", 0, LINKS - 1)))
        elif keyword == "LINK_RECOVER":
            _expect(fields, 1, keyword, line)
            items.append(LinkRecover(line, _number(fields[0], line, "link", 0, LINKS - 1)))
        elif keyword == "RESET":
            _expect(fields, 1, keyword, line)
            if fields[0] not in DOMAINS:
                raise StimulusError(line, f"unknown domain '{fields[0]}'")
            items.append(Reset(line, fields[0]))
        elif keyword == "RESET_END":
            _expect(fields, 1, keyword, line)
            if fields[0] not in DOMAINS_HELD:
                raise StimulusError(line, f"RESET_END takes {', '.join(DOMAINS_HELD)}, found '{fields[0]}'")
            resets = [item for item in items if isinstance(item, Reset) and item.domain == fields[0]]
            if not resets or resets[-1].held:
                raise StimulusError(line, f"RESET_END {fields[0]} without a RESET {fields[0]} before it")
            resets[-1].held = True
            items.append(ResetEnd(line, fields[0]))
        elif keyword == "DROP":
            _expect(fields, 2, keyword, line)
            owner = items[-1] if items else None
            if not (isinstance(owner, LinkLoss)
                    or isinstance(owner, Reset) and owner.domain in DOMAINS_WITH_DROPS):
                raise StimulusError(line, "DROP must follow LINK_LOSS, a RESET that loses "
                                          "windows, or another DROP or LOGGED line")
            owner.drops.append((_number(fields[0], line, "flow", 0, FLOWS - 1),
                                _number(fields[1], line, "wseq", 0, 0xFFFFFFFF), line))
        elif keyword == "LOGGED":
            _expect(fields, 1, keyword, line)
            owner = items[-1] if items else None
            if not (isinstance(owner, LinkLoss)
                    or isinstance(owner, Reset) and owner.domain in DOMAINS_WITH_LOGS):
                raise StimulusError(line, "LOGGED must follow LINK_LOSS, RESET clk_tx, "
                                          "or another DROP or LOGGED line")
            owner.logged.append((_number(fields[0], line, "flow", 0, FLOWS - 1), line))
        elif keyword == "READ_END":
            _expect(fields, 2, keyword, line)
            tag = _number(fields[0], line, "tag", 0, READ_TAGS - 1)
            if fields[1] not in READ_ENDS:
                raise StimulusError(line, f"unknown read status '{fields[1]}'")
            owner = items[-1] if items else None
            domains = READ_ENDS[fields[1]]
            if not (isinstance(owner, Reset) and owner.domain in domains):
                raise StimulusError(line, f"READ_END {fields[1]} must follow RESET {' or '.join(domains)} "
                                          "or its DROP lines")
            if owner.read_end:
                raise StimulusError(line, "a reset ends at most one read")
            owner.read_end = (tag, fields[1], line)
        elif keyword == "IDLE":
            _expect(fields, 1, keyword, line)
            items.append(Idle(line, _number(fields[0], line, "words", 0, 1 << 31)))
        elif keyword == "DRAIN":
            _expect(fields, 0, keyword, line)
            items.append(Drain(line))
        else:
            raise StimulusError(line, f"unknown keyword '{keyword}'")
    return items


def format_cell(flow, channel, sop, eop, abort, valid, units, seq, payload, fault="-"):
    return (f"CELL {flow} {channel} {int(sop)} {int(eop)} {int(abort)} {valid} "
            f"{units} {seq} {fault} {bytes(payload).hex()}")
