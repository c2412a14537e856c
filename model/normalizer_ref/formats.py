import zlib

# SIZES
FLOWS = 131072
CHANNELS = 64
CELL_PAYLOAD = 56
WINDOW_CELLS = 36
TAIL_MAX = 64
HEADER_BYTES = 16
CRC_BYTES = 4
SLOTS = 2340
HAND_SLOTS = 32                         # free slots the receiver holds, one cell credit each
UNIT_POOL = 80
UNIT_BYTES = 64
LINKS = 2
# Words that follow a cell's last word at the pins before the ingress clock
# stops: from the first figure on the cell is always taken, below the second
# it is always lost, and in between the receiver's divider phase decides.
LOSS_TAKEN_WORDS = 11
LOSS_LOST_BELOW = 10

# WINDOW FLAGS
FLAG_DISC = 0x1
FLAG_BYPASS = 0x2
FLAG_CONT = 0x4
FLAG_END = 0x8

# FLOW_CMD COMMANDS
COMMAND_READ = 0
COMMAND_INVALIDATE = 1
COMMAND_MODE_NORMAL = 2
COMMAND_MODE_BYPASS = 3

# FLOW STATE
STATE_WORDS = 5                         # words 0 to 4, word 1 as below
MODE_NORMAL = 0
MODE_BYPASS = 1
MODES_RESERVED = (2, 3)
WORD1_TAIL_LENGTH = 0x7F
WORD1_TAIL_VALID = 1 << 8
WORD1_DISC = 1 << 9
MODE_SHIFT = 12
WORD1_USED = WORD1_TAIL_LENGTH | WORD1_TAIL_VALID | WORD1_DISC | 3 << MODE_SHIFT
READ_TAGS = 16

# EVENT CAUSES
CAUSES = {
    1: "PAYLOAD_PARITY",
    2: "SEQ_GAP",
    3: "ABORT",
    4: "SOP_OPEN",
    5: "NO_SOP",
    6: "BAD_LENGTH",
    7: "UNITS",
    8: "TAIL_PARITY",
    9: "STATE_PARITY",
    10: "FLUSH",
    11: "LINK_LOG",
}
CAUSE_CODES = {name: code for code, name in CAUSES.items()}

# STATISTICS
STATISTICS = {
    0x0100: "cells_accepted",
    0x0101: "framing_errors",
    0x0102: "cells_without_credit",
    0x0103: "header_parity_errors",
    0x0104: "sequence_gaps",
    0x0105: "aborts",
    0x0106: "sop_on_open_channel",
    0x0107: "cells_dropped_without_sop",
    0x0108: "payload_parity_and_length_errors",
    0x0109: "windows_closed",
    0x010A: "windows_discarded",
    0x010F: "invalidations_applied",
    0x0110: "units_returns",
    0x0111: "tail_and_state_parity_errors",
    0x0112: "ingress_losses",
    0x0113: "link0_losses",
    0x0114: "link1_losses",
    0x0115: "ignored_flow_cmd_writes",
    0x0119: "bypass_windows_sent",
    0x011A: "bypass_payload_bytes_sent",
    0x011B: "mode_writes_applied",
    0x011C: "reserved_modes_found",
}
STATISTIC_ADDRESSES = {name: address for address, name in STATISTICS.items()}

# Windows sent per link depend on which link took each window, so only the
# sum of the two counters is predicted.
WINDOWS_SENT_SUM = "0x010B+0x010C"


def window_charge(payload_length):
    return max(4, -(-(HEADER_BYTES + TAIL_MAX + payload_length + CRC_BYTES) // UNIT_BYTES))


def idle_cell_credits(open_cells):
    return min(HAND_SLOTS, SLOTS - open_cells)


def lane_of(flow):
    folded = 0
    for shift in range(0, 17, 2):
        folded ^= flow >> shift
    return folded & 3


def window_crc(body):
    return zlib.crc32(body).to_bytes(4, "little")


def window_header(flags, channel, payload_length, flow, wseq, tail_length, lseq=0):
    return (bytes([flags, channel])
            + payload_length.to_bytes(2, "big")
            + flow.to_bytes(4, "big")
            + (wseq & 0xFFFFFFFF).to_bytes(4, "big")
            + bytes([tail_length, 0])
            + (lseq & 0xFFFF).to_bytes(2, "big"))


def window_bytes(flags, channel, flow, wseq, tail, payload, lseq=0):
    body = window_header(flags, channel, len(payload), flow, wseq, len(tail), lseq) + tail + payload
    return body + window_crc(body)


def event_word(cause, channel, flow):
    known = flow is not None
    return (1 << 31) | (cause << 27) | (channel << 21) | (int(known) << 20) | (flow if known else 0)


def parity(value):
    return bin(value).count("1") & 1


def cell_words(flow, channel, sop, eop, abort, valid, units, seq, payload):
    """Header and payload words of a cell with correct parity, word 0 first."""
    payload_words = [int.from_bytes(payload[8 * k:8 * k + 8], "big") for k in range(7)]
    header = ((flow << 47) | (channel << 41) | (int(sop) << 40) | (int(eop) << 39)
              | (int(abort) << 38) | (valid << 32) | (units << 16) | (seq << 8))
    for k, word in enumerate(payload_words):
        header |= parity(word) << (k + 1)
    header |= parity(header)
    return [header] + payload_words
