from dataclasses import dataclass, field

from . import stimulus
from .formats import (CAUSE_CODES, CHANNELS, COMMAND_INVALIDATE, COMMAND_MODE_BYPASS, COMMAND_READ, FLAG_BYPASS,
                      FLAG_CONT, FLAG_DISC, FLAG_END, LOSS_LOST_BELOW, LOSS_TAKEN_WORDS, MODE_BYPASS, MODE_NORMAL,
                      MODE_SHIFT, MODES_RESERVED, READ_TAGS, STATISTIC_ADDRESSES, TAIL_MAX, UNIT_POOL, WINDOW_CELLS,
                      WORD1_DISC, WORD1_TAIL_LENGTH, WORD1_TAIL_VALID, WORD1_USED, event_word, idle_cell_credits,
                      lane_of, window_bytes, window_charge)

IDLE, OPEN, DROPPING = range(3)


@dataclass
class Window:
    order: int
    flow: int
    channel: int
    wseq: int
    flags: int
    tail: bytes
    payload: bytes
    line: int
    lost: str = ""                      # why it never left, empty if sent

    @property
    def lane(self):
        return lane_of(self.flow)

    def data(self, lseq=0):
        return window_bytes(self.flags, self.channel, self.flow, self.wseq, self.tail, self.payload, lseq)


@dataclass
class Event:
    cause: int
    channel: int
    flow: int | None
    line: int

    @property
    def word(self):
        return event_word(self.cause, self.channel, self.flow)


EVENT_LOG_CLEARED = "cleared"


@dataclass
class Balance:
    point: str
    cells: int
    units: int


class ModelError(Exception):
    def __init__(self, line, message):
        super().__init__(f"line {line}: {message}")
        self.line = line


@dataclass
class FlowRead:
    tag: int
    flow: int
    line: int
    status: str = "done"
    mode: int = 0
    tail_valid: int = 0
    tail_length: int = 0
    disc: int = 0
    wseq: int = 0
    windows: int = 0
    payload_bytes: int = 0


@dataclass
class FlowContext:
    wseq: int = 0
    tail: bytes | None = None           # None while invalid
    disc: bool = False
    mode: int = MODE_NORMAL             # as stored, reserved values included
    windows: int = 0
    payload_bytes: int = 0
    stale_length: int = 0               # tail length field while the tail is invalid
    # An invalidation after the flow's last item may still sit in the lane's
    # invalidation bit, which the next fetch applies over SRAM T.
    unwritten: bool = False

    @property
    def tail_length(self):
        return len(self.tail) if self.tail is not None else self.stale_length

    def clear_tail(self):
        self.tail = None
        self.stale_length = 0
        self.disc = True


@dataclass
class Channel:
    expected_seq: int = 0
    state: int = IDLE
    flow: int = 0
    cells: int = 0
    payload: bytearray = field(default_factory=bytearray)
    cont: bool = False


@dataclass
class Result:
    windows: list
    events: list
    statistics: dict
    windows_sent: int
    balances: list
    ignored_cells: int
    rx_ready: bool
    reads: list = field(default_factory=list)


class Normalizer:
    def __init__(self):
        self.contexts = {}
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.windows = []
        self.events = []
        self.statistics = dict.fromkeys(STATISTIC_ADDRESSES.values(), 0)
        self.statistics_from = 0        # first window order counted since a clk_reg reset
        self.balances = []
        self.drains = 0
        self.ignored_cells = 0
        self.rx_ready = True
        self.links_up = [True, True]
        self.held_resets = set()        # domains held in reset until their RESET_END
        self.device_units = 0           # D of the interface note
        self.reads = []
        self.reads_accepted = 0         # tag count, cleared by reset_n only
        self._start_credit_epoch()

    # CREDIT ACCOUNTING
    def _start_credit_epoch(self):
        self.host_units = 0
        self.units_returned = 0

    def _balance(self, point):
        open_cells = sum(channel.cells for channel in self.channels if channel.state == OPEN)
        owed = (self.host_units - self.units_returned) & 0xFFFF
        if owed >= 0x8000:
            owed -= 0x10000
        self.balances.append(Balance(point, idle_cell_credits(open_cells), UNIT_POOL - owed))

    def _count(self, name, amount=1):
        address = STATISTIC_ADDRESSES[name]
        self.statistics[address] = (self.statistics[address] + amount) & 0xFFFFFFFF

    def _event(self, cause, channel, flow, line):
        self.events.append(Event(CAUSE_CODES[cause], channel, flow, line))

    # FLOW CONTEXT
    def _context(self, flow):
        return self.contexts.setdefault(flow, FlowContext())

    def _invalidate(self, flow):
        context = self._context(flow)
        context.clear_tail()
        context.unwritten = True
        self._count("invalidations_applied")

    def _found_mode(self, context):
        if context.mode in MODES_RESERVED:
            self._count("reserved_modes_found")
            return MODE_NORMAL
        return context.mode

    def _close_window(self, channel_number, end, line):
        channel = self.channels[channel_number]
        context = self._context(channel.flow)
        mode = self._found_mode(context)
        bypass = mode == MODE_BYPASS
        tail = context.tail if context.tail is not None else b""
        payload = bytes(channel.payload)

        flags = ((FLAG_DISC if context.disc else 0) | (FLAG_BYPASS if bypass else 0)
                 | (FLAG_CONT if channel.cont else 0) | (FLAG_END if end else 0))
        self.windows.append(Window(len(self.windows), channel.flow, channel_number, context.wseq,
                                   flags, tail, payload, line))

        if bypass:
            context.tail = None
            context.stale_length = 0
        else:
            context.tail = (tail + payload)[-TAIL_MAX:]
        context.disc = False
        context.mode = mode
        context.unwritten = False
        context.wseq = (context.wseq + 1) & 0xFFFFFFFF
        context.windows = (context.windows + 1) & 0xFFFFFFFF
        context.payload_bytes = (context.payload_bytes + len(payload)) & 0xFFFFFFFFFFFFFFFF

        self.device_units = (self.device_units + window_charge(len(payload))) & 0xFFFF
        self.units_returned = (self.units_returned + window_charge(len(payload))) & 0xFFFF
        self._count("windows_closed")

        channel.cells = 0
        channel.payload = bytearray()
        if end:
            channel.state = IDLE
        else:
            channel.cont = True

    def _discard_window(self, channel_number, cause, line):
        channel = self.channels[channel_number]
        self._event(cause, channel_number, channel.flow, line)
        self._count("windows_discarded")
        self._invalidate(channel.flow)
        channel.state = IDLE
        channel.cells = 0
        channel.payload = bytearray()

    # CELL OUTCOMES
    def cell(self, cell):
        if not self.rx_ready:
            self.ignored_cells += 1
            return
        self.host_units = cell.units

        if cell.fault == "FRAME":
            self._count("framing_errors")
            return
        if cell.fault == "NOCREDIT":
            self._count("cells_without_credit")
            return
        if cell.fault == "HPAR":
            self._count("header_parity_errors")
            return

        self._handle(cell)
        self._compare_units(cell)

    def _handle(self, cell):
        number = cell.channel
        channel = self.channels[number]

        if cell.seq != channel.expected_seq:
            self._count("sequence_gaps")
            if channel.state == OPEN:
                self._discard_window(number, "SEQ_GAP", cell.line)
            else:
                self._event("SEQ_GAP", number, None, cell.line)
            channel.state = DROPPING
        channel.expected_seq = (cell.seq + 1) & 0xFF

        if cell.abort:
            self._count("aborts")
            if channel.state == OPEN:
                self._discard_window(number, "ABORT", cell.line)
            channel.state = DROPPING
            return

        if cell.sop:
            if channel.state == OPEN:
                self._count("sop_on_open_channel")
                self._discard_window(number, "SOP_OPEN", cell.line)
        elif channel.state != OPEN:
            self._count("cells_dropped_without_sop")
            if channel.state != DROPPING:
                self._event("NO_SOP", number, cell.flow, cell.line)
                channel.state = DROPPING
            return

        if cell.sop:
            channel.state = OPEN
            channel.flow = cell.flow
            channel.cells = 0
            channel.payload = bytearray()
            channel.cont = False

        cause = None
        if cell.fault.startswith("PPAR"):
            cause = "PAYLOAD_PARITY"
        elif not 1 <= cell.valid <= 56 or (cell.valid < 56 and not cell.eop):
            cause = "BAD_LENGTH"
        if cause:
            self._count("payload_parity_and_length_errors")
            self._discard_window(number, cause, cell.line)
            channel.state = DROPPING
            return

        self._count("cells_accepted")
        channel.cells += 1
        channel.payload += cell.payload[:cell.valid]
        if cell.eop or channel.cells == WINDOW_CELLS:
            self._close_window(number, cell.eop, cell.line)

    def _compare_units(self, cell):
        difference = (cell.units - self.device_units) & 0xFFFF
        if difference == 0:
            return
        if difference < 0x8000:
            self.device_units = cell.units
            self.units_returned = (self.units_returned + difference) & 0xFFFF
            self._count("units_returns", difference)
        else:
            self.device_units = cell.units
            self._event("UNITS", cell.channel, None, cell.line)

    # HOST COMMANDS
    def flow_command(self, command):
        if command.command == COMMAND_READ:
            self._read(command)
        elif command.command == COMMAND_INVALIDATE:
            self._invalidate(command.flow)
        else:
            self._mode_write(command)

    def _read(self, command):
        self.reads_accepted += 1
        context = self._context(command.flow)
        self.reads.append(FlowRead(self.reads_accepted % READ_TAGS, command.flow, command.line, "done",
                                   context.mode, int(context.tail is not None), context.tail_length,
                                   int(context.disc), context.wseq, context.windows, context.payload_bytes))
        context.unwritten = False

    def _mode_write(self, command):
        context = self._context(command.flow)
        wanted = MODE_BYPASS if command.command == COMMAND_MODE_BYPASS else MODE_NORMAL
        self._count("mode_writes_applied")
        # A reserved mode is replaced by every mode write, as a change.
        if context.mode in MODES_RESERVED:
            self._count("reserved_modes_found")
            context.mode = wanted
            context.clear_tail()
        elif context.mode != wanted:
            context.mode = wanted
            context.clear_tail()
        context.unwritten = False

    def state(self, item):
        context = self._context(item.flow)
        if item.word == 0:
            context.wseq = item.value
        elif item.word == 1:
            self._state_word1(context, item)
        elif item.word == 2:
            context.windows = item.value
        elif item.word == 3:
            context.payload_bytes = context.payload_bytes & ~0xFFFFFFFF | item.value
        else:
            context.payload_bytes = context.payload_bytes & 0xFFFFFFFF | item.value << 32

    def _state_word1(self, context, item):
        value, line, flow = item.value, item.line, item.flow
        length, valid = value & WORD1_TAIL_LENGTH, bool(value & WORD1_TAIL_VALID)
        disc, mode = bool(value & WORD1_DISC), value >> MODE_SHIFT & 3
        if value & ~WORD1_USED:
            raise ModelError(line, f"state word 1 value 0x{value:08x} sets bits outside 13:12, 9, 8 and 6:0")

        # SRAM B keeps the tail of the flow's last normal window, so a plant
        # can only keep that tail valid, never make up another.
        if valid and mode == MODE_BYPASS:
            raise ModelError(line, f"state word 1 of flow {flow} sets tail valid in bypass mode")
        if valid and (context.tail is None or len(context.tail) != length):
            held = "no tail" if context.tail is None else f"a tail of {len(context.tail)} bytes"
            raise ModelError(line, f"state word 1 of flow {flow} sets tail valid with length {length}, "
                                   f"but the flow holds {held}")
        if context.unwritten and (valid or length or not disc):
            raise ModelError(line, f"state word 1 of flow {flow} after an invalidation that its lane may still "
                                   "hold must have tail valid 0, tail length 0 and DISC 1")

        if not valid:
            context.tail = None
            context.stale_length = length
        context.disc = disc
        context.mode = mode

    # LOSSES AND RESETS
    def _flush_open_windows(self, line):
        for number, channel in enumerate(self.channels):
            if channel.state == OPEN:
                self._discard_window(number, "FLUSH", line)
                channel.state = DROPPING

    def _rx_ready_falls(self):
        self.rx_ready = False
        self.device_units = 0
        for channel in self.channels:
            channel.expected_seq = 0
        self._start_credit_epoch()

    def _drop_windows(self, drops, reason, log_events):
        for flow, wseq, line in drops:
            window = self._find_window(flow, wseq, line)
            window.lost = reason
            if log_events:
                self._event("LINK_LOG", 0, flow, line)
                self._count("windows_discarded")
                self._invalidate(flow)

    def _find_window(self, flow, wseq, line):
        for window in reversed(self.windows):
            if window.flow == flow and window.wseq == wseq:
                if window.lost:
                    raise ModelError(line, f"window of flow {flow} WSEQ {wseq} is already dropped")
                return window
        raise ModelError(line, f"no window of flow {flow} WSEQ {wseq} was closed before this point")

    def _invalidate_logged(self, logged):
        for flow, line in logged:
            self._event("LINK_LOG", 0, flow, line)
            self._invalidate(flow)

    def rx_loss(self, item):
        if not self.rx_ready:
            raise ModelError(item.line, "RX_LOSS while rx_ready is already low")
        self._count("ingress_losses")
        self._flush_open_windows(item.line)
        self._rx_ready_falls()

    def rx_recover(self, item):
        if self.rx_ready:
            raise ModelError(item.line, "RX_RECOVER without an RX_LOSS")
        self.rx_ready = True

    def link_loss(self, item):
        if not self.links_up[item.link]:
            raise ModelError(item.line, f"link {item.link} is already out of service")
        self.links_up[item.link] = False

        # A clk_tx reset has already taken the link out of service and
        # cleaned it up, so a loss found while it is held is neither counted
        # nor flushed again.
        if "clk_tx" not in self.held_resets:
            self._count(f"link{item.link}_losses")
        self._drop_windows(item.drops, f"link{item.link}", log_events=True)
        self._invalidate_logged(item.logged)
        if "clk_tx" not in self.held_resets:
            self._flush_open_windows(item.line)

    def link_recover(self, item):
        if self.links_up[item.link]:
            raise ModelError(item.line, f"LINK_RECOVER {item.link} without a LINK_LOSS")
        self.links_up[item.link] = True

    def reset(self, item):
        if item.domain in ("clk_rx", "clk_core", "clk_sram", "all") and not self.rx_ready:
            raise ModelError(item.line, f"RESET {item.domain} while rx_ready is low")
        if item.read_end:
            self._end_read(*item.read_end)
        if item.domain == "all":
            self.reads_accepted = 0

        if item.domain == "clk_rx":
            self._flush_open_windows(item.line)
            self._rx_ready_falls()
            self.rx_ready = True
        elif item.domain == "clk_tx":
            self._drop_windows(item.drops, "clk_tx", log_events=True)
            self._invalidate_logged(item.logged)
            self._flush_open_windows(item.line)
        elif item.domain in ("clk_core", "clk_sram", "all"):
            # The whole data path restarts, so nothing is logged for what it loses.
            self._drop_windows(item.drops, item.domain, log_events=False)
            self.contexts.clear()
            self.channels = [Channel() for _ in range(CHANNELS)]
            self._rx_ready_falls()
            self.rx_ready = True

        if item.domain in ("clk_reg", "all"):
            self.statistics = dict.fromkeys(self.statistics, 0)
            self.statistics_from = len(self.windows)
            self.events.append(EVENT_LOG_CLEARED)
        if item.held:
            self.held_resets.add(item.domain)

    def _end_read(self, tag, status, line):
        last = self.reads[-1] if self.reads else None
        if last is None or last.tag != tag or last.status != "done":
            raise ModelError(line, f"READ_END {tag}: the last read before the reset "
                                   + ("was ended already" if last and last.tag == tag else
                                      f"has tag {last.tag}" if last else "does not exist"))
        self.reads[-1] = FlowRead(tag, last.flow, last.line, status)

    def reset_end(self, item):
        self.held_resets.discard(item.domain)

    def drain(self, item):
        if not self.rx_ready:
            raise ModelError(item.line, "DRAIN while rx_ready is low")
        self.drains += 1
        self._balance(f"drain{self.drains}")

    # RUN
    @staticmethod
    def _cut_by_losses(items):
        """Cells followed at the pins by too few words before an ingress
        loss. The receiver stops with the forwarded clock, so such a cell is
        lost as a cell cut short at the pins is."""
        cut = set()
        for index, item in enumerate(items):
            if not isinstance(item, stimulus.RxLoss):
                continue
            words = iter(item.words)
            for earlier in reversed(items[:index]):
                if isinstance(earlier, (stimulus.RxLoss, stimulus.RxRecover, stimulus.Reset)):
                    break
                if isinstance(earlier, stimulus.Cell):
                    after = next(words, None)
                    if after is None:
                        break
                    if after < LOSS_LOST_BELOW:
                        cut.add(id(earlier))
                    elif after < LOSS_TAKEN_WORDS:
                        raise ModelError(item.line, f"a cell followed by {after} words before the loss may be "
                                                    "taken or lost, so its outcome cannot be modelled")
        return cut

    def run(self, items):
        handlers = {
            stimulus.Cell: self.cell,
            stimulus.FlowCommand: self.flow_command,
            stimulus.State: self.state,
            stimulus.RxLoss: self.rx_loss,
            stimulus.RxRecover: self.rx_recover,
            stimulus.LinkLoss: self.link_loss,
            stimulus.LinkRecover: self.link_recover,
            stimulus.Reset: self.reset,
            stimulus.ResetEnd: self.reset_end,
            stimulus.Idle: lambda item: None,
            stimulus.Drain: self.drain,
        }
        cut = self._cut_by_losses(items)
        for item in items:
            if id(item) not in cut:
                handlers[type(item)](item)
        if self.rx_ready:
            self._balance("end")

        sent = [window for window in self.windows[self.statistics_from:] if not window.lost]
        bypass = [window for window in sent if window.flags & FLAG_BYPASS]
        self._count("bypass_windows_sent", len(bypass))
        self._count("bypass_payload_bytes_sent", sum(len(window.payload) for window in bypass))
        return Result(self.windows, self.events, dict(self.statistics), len(sent) & 0xFFFFFFFF,
                      self.balances, self.ignored_cells, self.rx_ready, self.reads)


def run_text(text):
    return Normalizer().run(stimulus.parse(text))
