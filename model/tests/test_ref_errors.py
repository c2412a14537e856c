import random

import pytest

from normalizer_ref import Host, run_text
from normalizer_ref.formats import CAUSES, FLAG_DISC, FLAG_END, idle_cell_credits, window_charge


def data(length, seed):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(length))


def events(result):
    return [(CAUSES[event.cause], event.channel, event.flow) for event in result.events]


def balance(result):
    return result.balances[-1].cells, result.balances[-1].units


# HEADER PARITY
def test_hpar_on_closing_cell_leaves_window_open():
    host = Host()
    host.packet(20, 3, data(150, 1), faults={2: "HPAR"})
    result = run_text(host.text())
    assert result.windows == [] and events(result) == []
    assert result.statistics[0x0103] == 1 and result.statistics[0x0100] == 2
    assert balance(result) == (32, 80 - window_charge(150))


def test_hpar_on_closing_cell_then_next_packet():
    host = Host()
    host.packet(20, 3, data(150, 1), faults={2: "HPAR"})
    host.packet(20, 3, data(10, 2))
    result = run_text(host.text())
    [window] = result.windows
    assert events(result) == [("SEQ_GAP", 3, 20)]
    assert (window.wseq, window.flags, window.tail) == (0, FLAG_DISC | FLAG_END, b"")
    assert result.statistics[0x0104] == 1 and result.statistics[0x010A] == 1
    assert result.statistics[0x0110] == window_charge(150)
    assert balance(result) == (32, 80)


def test_hpar_on_middle_cell_of_three():
    host = Host()
    host.packet(20, 3, data(150, 1), faults={1: "HPAR"})
    host.packet(20, 4, data(10, 2))
    result = run_text(host.text())
    assert events(result) == [("SEQ_GAP", 3, 20)]
    assert result.statistics[0x0107] == 1
    assert [(window.flags, window.tail) for window in result.windows] == [(FLAG_DISC | FLAG_END, b"")]
    assert balance(result) == (32, 80)


def test_hpar_outranks_abort_and_payload_checks():
    host = Host()
    cells = host.packet_cells(20, 3, data(100, 1))
    host.cell(**cells[0])
    host.cell(20, 3, abort=True, valid=56, fault="HPAR")
    host.cell(**cells[1], seq=1)
    result = run_text(host.text())
    assert events(result) == []
    assert result.statistics[0x0105] == 0 and result.statistics[0x0103] == 1
    assert len(result.windows) == 1


# PAYLOAD PARITY AND LENGTH
@pytest.mark.parametrize("index", [0, 1, 2])
def test_ppar_on_each_cell_of_three(index):
    host = Host()
    host.packet(20, 3, data(150, 1), faults={index: f"PPAR{index + 4}"})
    host.packet(20, 3, data(10, 2))
    result = run_text(host.text())
    assert events(result) == [("PAYLOAD_PARITY", 3, 20)]
    assert result.statistics[0x0108] == 1
    assert result.statistics[0x0107] == 2 - index
    assert [(window.flags, window.tail) for window in result.windows] == [(FLAG_DISC | FLAG_END, b"")]
    assert balance(result) == (32, 80)


def test_ppar_in_second_window_of_split_packet():
    host = Host()
    payload = data(40 * 56, 3)
    host.packet(21, 9, payload, faults={37: "PPAR1"})
    host.packet(21, 9, data(5, 4))
    result = run_text(host.text())
    assert [len(window.payload) for window in result.windows] == [2016, 5]
    assert result.windows[1].flags == FLAG_DISC | FLAG_END and result.windows[1].tail == b""
    assert result.windows[1].wseq == 1
    assert events(result) == [("PAYLOAD_PARITY", 9, 21)]
    assert balance(result) == (32, 80)


@pytest.mark.parametrize("valid, eop", [(0, True), (57, True), (63, True), (20, False), (0, False)])
def test_bad_length(valid, eop):
    host = Host()
    host.cell(22, 7, sop=True, eop=eop, data=data(56, 1), valid=valid)
    host.packet(22, 7, data(10, 2))
    result = run_text(host.text())
    assert events(result) == [("BAD_LENGTH", 7, 22)]
    assert result.statistics[0x0108] == 1
    assert result.windows[0].flags == FLAG_DISC | FLAG_END
    assert balance(result) == (32, 80)


def test_payload_parity_outranks_bad_length():
    host = Host()
    host.cell(22, 7, sop=True, eop=True, data=data(56, 1), valid=60, fault="PPAR0")
    assert events(run_text(host.text())) == [("PAYLOAD_PARITY", 7, 22)]


# PACKET FRAMING ERRORS
def test_sop_on_open_channel():
    host = Host()
    cells = host.packet_cells(30, 5, data(150, 1))
    host.cell(**cells[0])
    host.cell(**cells[1])
    host.packet(31, 5, data(20, 2))
    host.packet(30, 6, data(20, 3))
    result = run_text(host.text())
    assert events(result) == [("SOP_OPEN", 5, 30)]
    assert result.statistics[0x0106] == 1
    assert [(window.flow, window.flags) for window in result.windows] == [
        (31, FLAG_END), (30, FLAG_DISC | FLAG_END)]
    assert balance(result) == (32, 80)


def test_sop_on_open_channel_with_bad_parity_gives_two_events():
    host = Host()
    host.cell(**host.packet_cells(30, 5, data(150, 1))[0])
    host.packet(31, 5, data(20, 2), faults={0: "PPAR2"})
    result = run_text(host.text())
    assert events(result) == [("SOP_OPEN", 5, 30), ("PAYLOAD_PARITY", 5, 31)]


def test_abort_discards_and_drops_until_sop():
    host = Host()
    cells = host.packet_cells(32, 8, data(150, 1))
    host.cell(**cells[0])
    host.cell(**cells[1])
    host.cell(32, 8, abort=True, valid=56)
    host.cell(**cells[2])
    host.packet(32, 8, data(30, 2))
    result = run_text(host.text())
    assert events(result) == [("ABORT", 8, 32)]
    assert result.statistics[0x0105] == 1 and result.statistics[0x0107] == 1
    assert [(window.wseq, window.flags) for window in result.windows] == [(0, FLAG_DISC | FLAG_END)]
    assert balance(result) == (32, 80)


def test_abort_on_idle_channel_writes_no_event():
    host = Host()
    host.cell(33, 8, abort=True, valid=56, fault="PPAR0")
    host.packet(33, 8, data(30, 2))
    result = run_text(host.text())
    assert events(result) == []
    assert result.statistics[0x0105] == 1
    assert result.windows[0].flags == FLAG_END


def test_abort_right_after_a_split_discards_the_empty_window():
    host = Host()
    cells = host.packet_cells(34, 8, data(40 * 56, 1))
    for cell in cells[:36]:
        host.cell(**cell)
    host.cell(34, 8, abort=True, valid=56)
    host.packet(34, 8, data(30, 2))
    result = run_text(host.text())
    assert events(result) == [("ABORT", 8, 34)]
    assert [window.flags for window in result.windows] == [0, FLAG_DISC | FLAG_END]


def test_no_sop_writes_one_event_per_broken_packet():
    host = Host()
    cells = host.packet_cells(35, 10, data(150, 1))
    for cell in cells[1:]:
        host.cell(**cell)
    host.packet(35, 10, data(30, 2))
    result = run_text(host.text())
    assert events(result) == [("NO_SOP", 10, 35)]
    assert result.statistics[0x0107] == 2
    assert [window.flags for window in result.windows] == [FLAG_END]
    assert balance(result) == (32, 80)


# SEQUENCE GAPS
def test_seq_gap_without_open_window_carries_no_flow():
    host = Host()
    host.packet(36, 11, data(80, 1))
    host.packet(36, 11, data(10, 2), faults={0: "HPAR"})
    host.packet(36, 11, data(10, 3))
    result = run_text(host.text())
    assert events(result) == [("SEQ_GAP", 11, None)]
    assert result.statistics[0x010F] == 0
    assert [(window.flags, len(window.tail)) for window in result.windows] == [(FLAG_END, 0), (FLAG_END, 64)]
    assert balance(result) == (32, 80)


def test_seq_gap_in_packet_drops_until_sop():
    host = Host()
    cells = host.packet_cells(37, 12, data(200, 1))
    host.cell(**cells[0])
    host.cell(**cells[1], seq=5)
    host.cell(**cells[2])
    host.cell(**cells[3])
    host.packet(37, 12, data(10, 2))
    result = run_text(host.text())
    assert events(result) == [("SEQ_GAP", 12, 37)]
    assert result.statistics[0x0104] == 1 and result.statistics[0x0107] == 3
    assert result.windows[0].flags == FLAG_DISC | FLAG_END


def test_seq_gap_on_sop_cell_still_starts_the_packet():
    host = Host()
    host.packet(38, 13, data(10, 1))
    host.cell(38, 13, sop=True, eop=True, data=data(10, 2), seq=200)
    host.packet(38, 13, data(10, 3))
    result = run_text(host.text())
    assert events(result) == [("SEQ_GAP", 13, None)]
    assert [window.flags for window in result.windows] == [FLAG_END] * 3


def test_framing_error_returns_the_cell_credit():
    host = Host()
    host.packet(39, 14, data(10, 1), faults={0: "FRAME"})
    host.packet(39, 14, data(10, 2))
    result = run_text(host.text())
    assert result.statistics[0x0101] == 1
    assert events(result) == [("SEQ_GAP", 14, None)]
    assert balance(result) == (32, 80)


def test_cell_without_credit():
    host = Host()
    host.packet(40, 15, data(10, 1), faults={0: "NOCREDIT"})
    host.packet(40, 15, data(10, 2))
    result = run_text(host.text())
    assert result.statistics[0x0102] == 1
    assert events(result) == [("SEQ_GAP", 15, None)]
    assert len(result.windows) == 1
    assert balance(result) == (32, 80)


# UNITS COMPARE
def test_units_ahead_returns_at_once():
    host = Host()
    host.cell(41, 0, sop=True, eop=True, data=data(10, 1), units=4 + 7)
    result = run_text(host.text())
    assert result.statistics[0x0110] == 7
    assert events(result) == []


def test_units_difference_32767_is_returned():
    host = Host()
    host.cell(41, 0, sop=True, eop=True, data=data(10, 1), units=4 + 32767)
    result = run_text(host.text())
    assert result.statistics[0x0110] == 32767
    assert events(result) == []


@pytest.mark.parametrize("units", [4 + 32768, 0, 3])
def test_units_behind_is_a_protocol_error(units):
    host = Host()
    host.cell(41, 0, sop=True, eop=True, data=data(10, 1), units=units)
    host.cell(41, 0, sop=True, eop=True, data=data(10, 2), units=(units + 4) & 0xFFFF)
    result = run_text(host.text())
    assert events(result) == [("UNITS", 0, None)]
    assert result.statistics[0x0110] == 0
    assert len(result.windows) == 2


# CREDITS AT IDLE
CASES = [(fault, index) for fault in ("HPAR", "PPAR5", "NOCREDIT", "FRAME") for index in range(3)]


@pytest.mark.parametrize("fault, index", CASES)
def test_credits_back_at_idle(fault, index):
    host = Host()
    host.packet(50, 20, data(150, 1), faults={index: fault})
    host.packet(51, 21, data(2016 + 56, 2))
    host.drain()
    host.packet(50, 20, data(40, 3))
    result = run_text(host.text())
    assert [(entry.point, entry.cells, entry.units) for entry in result.balances][-1] == ("end", 32, 80)


def test_credits_back_after_abort_sop_open_and_bad_length():
    host = Host()
    first = host.packet_cells(52, 22, data(300, 1))
    host.cell(**first[0])
    host.cell(52, 22, abort=True, valid=56)
    second = host.packet_cells(53, 23, data(300, 2))
    host.cell(**second[0])
    host.packet(54, 23, data(100, 3))
    host.cell(55, 24, sop=True, eop=True, data=data(56, 4), valid=0)
    host.drain()
    result = run_text(host.text())
    assert [cause for cause, _, _ in events(result)] == ["ABORT", "SOP_OPEN", "BAD_LENGTH"]
    assert balance(result) == (32, 80)


def test_open_cells_leave_the_receiver_a_full_set_of_slots():
    host = Host()
    for channel in range(64):
        host.packet(600 + channel, channel, data(35 * 56, channel), faults={34: "HPAR"})
    host.drain()
    result = run_text(host.text())
    assert result.windows == [] and result.statistics[0x0100] == 64 * 34
    assert (result.balances[0].point, result.balances[0].cells) == ("drain1", 32)


@pytest.mark.parametrize("open_cells, credits", [(0, 32), (2, 32), (2240, 32), (2308, 32), (2320, 20), (2340, 0)])
def test_idle_cell_credits_are_the_slots_the_receiver_holds(open_cells, credits):
    assert idle_cell_credits(open_cells) == credits
