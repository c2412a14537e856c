from collections import defaultdict
from dataclasses import dataclass, field

from .formats import (CAUSE_CODES, CAUSES, CRC_BYTES, HEADER_BYTES, STATISTICS, WINDOWS_SENT_SUM,
                      event_word, window_crc)


class ResultsError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")
        self.line = line


# WRITER
def write_expected(result, stream, source=""):
    if source:
        stream.write(f"# expected output of {source}\n")

    by_flow = defaultdict(list)
    for window in result.windows:
        by_flow[window.flow].append(window)
    for flow in sorted(by_flow):
        for window in by_flow[flow]:
            if window.lost:
                stream.write(f"LOST {window.flow} {window.wseq} {window.lost}\n")
            else:
                stream.write(f"WINDOW {window.flow} {window.wseq} {window.flags} {len(window.tail)} "
                             f"{len(window.payload)} {window.data().hex()}\n")

    for window in result.windows:
        stream.write(f"CLOSE {window.order} {window.flow} {window.wseq} {window.channel} "
                     f"{window.lane} {window.line}\n")

    for read in result.reads:
        stream.write(f"FLOW_READ {read.tag} {read.flow} {read.status} {read.mode} {read.tail_valid} "
                     f"{read.tail_length} {read.disc} {read.wseq} {read.windows} {read.payload_bytes}\n")

    for event in result.events:
        if isinstance(event, str):
            stream.write("EVENT_CLEAR\n")
            continue
        known = event.flow is not None
        stream.write(f"EVENT {event.word:08x} {CAUSES[event.cause]} {event.channel} {int(known)} "
                     f"{event.flow if known else 0}\n")

    for address, value in sorted(result.statistics.items()):
        stream.write(f"STAT 0x{address:04X} {value} {STATISTICS[address]}\n")
    stream.write(f"STAT {WINDOWS_SENT_SUM} {result.windows_sent} windows_sent\n")

    for balance in result.balances:
        stream.write(f"BALANCE {balance.point} {balance.cells} {balance.units}\n")


# READER
@dataclass
class WindowRecord:
    line: int
    flow: int
    wseq: int
    flags: int
    tail_length: int
    payload_length: int
    data: bytes

    @property
    def crc_ok(self):
        return window_crc(self.data[:-CRC_BYTES]) == self.data[-CRC_BYTES:]


READ_STATUSES = ("done", "aborted", "dropped")

# Fields of a FLOW_READ record after its status, with the largest value of each
READ_FIELDS = (("mode", 3), ("tail_valid", 1), ("tail_len", 127), ("disc", 1), ("wseq", 0xFFFFFFFF),
               ("windows", 0xFFFFFFFF), ("bytes", 0xFFFFFFFFFFFFFFFF))


@dataclass
class ReadRecord:
    line: int
    tag: int
    flow: int
    status: str
    values: tuple                       # in the order of READ_FIELDS


@dataclass
class Results:
    windows: dict = field(default_factory=lambda: defaultdict(list))
    lost: list = field(default_factory=list)
    events: list = field(default_factory=lambda: [[]])     # one list per log lifetime
    statistics: dict = field(default_factory=dict)
    balances: dict = field(default_factory=dict)
    reads: list = field(default_factory=list)
    records: int = 0

    @property
    def window_count(self):
        return sum(len(records) for records in self.windows.values())


def _integer(text, line, base=10):
    try:
        return int(text, base)
    except ValueError:
        raise ResultsError(line, f"'{text}' is not a number") from None


def _window(fields, line):
    if len(fields) != 6:
        raise ResultsError(line, f"WINDOW takes 6 fields, found {len(fields)}")
    flow, wseq, flags, tail_length, payload_length = (_integer(text, line) for text in fields[:5])
    try:
        data = bytes.fromhex(fields[5])
    except ValueError:
        raise ResultsError(line, "window bytes are not hex") from None
    record = WindowRecord(line, flow, wseq, flags, tail_length, payload_length, data)

    if len(data) != HEADER_BYTES + tail_length + payload_length + CRC_BYTES:
        raise ResultsError(line, f"{len(data)} bytes do not match tail {tail_length} and payload {payload_length}")
    header = (data[0], int.from_bytes(data[2:4], "big"), int.from_bytes(data[4:8], "big"),
              int.from_bytes(data[8:12], "big"), data[12])
    if header != (flags, payload_length, flow, wseq, tail_length):
        raise ResultsError(line, "fields do not match the window header")
    return record


def _event(fields, line):
    if len(fields) != 5:
        raise ResultsError(line, f"EVENT takes 5 fields, found {len(fields)}")
    word = _integer(fields[0], line, 16)
    cause, channel, known, flow = fields[1], _integer(fields[2], line), _integer(fields[3], line), _integer(fields[4], line)
    if cause not in CAUSE_CODES:
        raise ResultsError(line, f"unknown cause '{cause}'")
    if word != event_word(CAUSE_CODES[cause], channel, flow if known else None):
        raise ResultsError(line, f"event word {word:08x} does not match its fields")
    return word


def _read(fields, line):
    if len(fields) != 3 + len(READ_FIELDS):
        raise ResultsError(line, f"FLOW_READ takes {3 + len(READ_FIELDS)} fields, found {len(fields)}")
    tag, flow, status = _integer(fields[0], line), _integer(fields[1], line), fields[2]
    if not 0 <= tag <= 15 or not 0 <= flow <= 0x1FFFF:
        raise ResultsError(line, f"tag {tag} or flow {flow} out of range")
    if status not in READ_STATUSES:
        raise ResultsError(line, f"unknown read status '{status}'")
    values = tuple(_integer(text, line) for text in fields[3:])
    for (name, largest), value in zip(READ_FIELDS, values):
        if not 0 <= value <= largest:
            raise ResultsError(line, f"{name} {value} outside 0 to {largest}")
    return ReadRecord(line, tag, flow, status, values)


def read_results(text):
    results = Results()
    for line, raw in enumerate(text.splitlines(), start=1):
        stripped = raw.strip()
        if not stripped or stripped.startswith("#"):
            continue
        keyword, *fields = stripped.split()
        results.records += 1

        if keyword == "WINDOW":
            record = _window(fields, line)
            results.windows[record.flow].append(record)
        elif keyword == "LOST":
            if len(fields) != 3:
                raise ResultsError(line, f"LOST takes 3 fields, found {len(fields)}")
            results.lost.append((_integer(fields[0], line), _integer(fields[1], line), fields[2]))
        elif keyword == "CLOSE":
            if len(fields) != 6:
                raise ResultsError(line, f"CLOSE takes 6 fields, found {len(fields)}")
            for text in fields:
                _integer(text, line)
        elif keyword == "FLOW_READ":
            results.reads.append(_read(fields, line))
        elif keyword == "EVENT":
            results.events[-1].append(_event(fields, line))
        elif keyword == "EVENT_CLEAR":
            if fields:
                raise ResultsError(line, "EVENT_CLEAR takes no fields")
            results.events.append([])
        elif keyword == "STAT":
            if len(fields) != 3:
                raise ResultsError(line, f"STAT takes 3 fields, found {len(fields)}")
            if fields[0] in results.statistics:
                raise ResultsError(line, f"statistic {fields[0]} given twice")
            results.statistics[fields[0]] = (_integer(fields[1], line), fields[2])
        elif keyword == "BALANCE":
            if len(fields) != 3:
                raise ResultsError(line, f"BALANCE takes 3 fields, found {len(fields)}")
            if fields[0] in results.balances:
                raise ResultsError(line, f"balance point {fields[0]} given twice")
            results.balances[fields[0]] = (_integer(fields[1], line), _integer(fields[2], line))
        else:
            raise ResultsError(line, f"unknown keyword '{keyword}'")
    return results
