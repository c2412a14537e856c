from .formats import CELL_PAYLOAD, CHANNELS, WINDOW_CELLS, window_charge
from .stimulus import format_cell

FILLER = 0xEE                           # bytes past VALID, never part of a window


class Host:
    """Writes a stimulus the way the host sends it, keeping SEQ and UNITS."""

    def __init__(self):
        self.lines = []
        self._clear_counts()

    def _clear_counts(self):
        self.seq = [0] * CHANNELS
        self.units = 0
        self.window_cells = [0] * CHANNELS
        self.window_bytes = [0] * CHANNELS

    # CELLS
    def cell(self, flow, channel, sop=False, eop=False, data=b"", valid=None, abort=False,
             fault="-", seq=None, units=None):
        valid = len(data) if valid is None else valid
        if abort:
            self.window_cells[channel] = self.window_bytes[channel] = 0
        else:
            if sop:
                self.window_cells[channel] = self.window_bytes[channel] = 0
            self.window_cells[channel] += 1
            self.window_bytes[channel] += valid
            if eop or self.window_cells[channel] == WINDOW_CELLS:
                self.units = (self.units + window_charge(self.window_bytes[channel])) & 0xFFFF
                self.window_cells[channel] = self.window_bytes[channel] = 0

        seq = self.seq[channel] if seq is None else seq
        self.seq[channel] = (seq + 1) & 0xFF
        payload = bytes(data) + bytes([FILLER]) * (CELL_PAYLOAD - len(data))
        self.lines.append(format_cell(flow, channel, sop, eop, abort, valid,
                                      self.units if units is None else units, seq, payload, fault))

    @staticmethod
    def packet_cells(flow, channel, data):
        pieces = [data[start:start + CELL_PAYLOAD] for start in range(0, len(data), CELL_PAYLOAD)]
        return [dict(flow=flow, channel=channel, sop=index == 0, eop=index == len(pieces) - 1, data=piece)
                for index, piece in enumerate(pieces)]

    def packet(self, flow, channel, data, faults=None):
        for index, cell in enumerate(self.packet_cells(flow, channel, data)):
            self.cell(**cell, fault=(faults or {}).get(index, "-"))

    def interleave(self, *packets):
        cells = [list(packet) for packet in packets]
        while any(cells):
            for queue in cells:
                if queue:
                    self.cell(**queue.pop(0))

    # COMMANDS AND EVENTS
    def flow_command(self, flow, command):
        self.lines.append(f"FLOW_CMD {flow} {command}")

    def flow_read(self, flow):
        self.flow_command(flow, 0)

    def state(self, flow, word, value):
        self.lines.append(f"STATE {flow} {word} {value}")

    def read_end(self, tag, status):
        self.lines.append(f"READ_END {tag} {status}")

    def rx_loss(self, *words):
        self.lines.append(" ".join(["RX_LOSS", *map(str, words)]))
        self._clear_counts()

    def rx_recover(self):
        self.lines.append("RX_RECOVER")

    def link_loss(self, link, drops=(), logged=()):
        self.lines.append(f"LINK_LOSS {link}")
        self._lists(drops, logged)

    def link_recover(self, link):
        self.lines.append(f"LINK_RECOVER {link}")

    def reset(self, domain, drops=(), logged=()):
        self.lines.append(f"RESET {domain}")
        self._lists(drops, logged)
        if domain in ("clk_rx", "clk_core", "clk_sram", "all"):
            self._clear_counts()

    def reset_end(self, domain):
        self.lines.append(f"RESET_END {domain}")

    def _lists(self, drops, logged):
        self.lines.extend(f"DROP {flow} {wseq}" for flow, wseq in drops)
        self.lines.extend(f"LOGGED {flow}" for flow in logged)

    def idle(self, words):
        self.lines.append(f"IDLE {words}")

    def drain(self):
        self.lines.append("DRAIN")

    def text(self):
        return "\n".join(self.lines) + "\n"
