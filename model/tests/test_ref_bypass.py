import random

import pytest

from normalizer_ref import Host, run_text
from normalizer_ref.engine import ModelError
from normalizer_ref.formats import FLAG_BYPASS, FLAG_CONT, FLAG_DISC, FLAG_END, window_bytes

NORMAL, BYPASS = 2, 3                   # FLOW_CMD commands


def data(length, seed):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(length))


def sent(result, flow):
    return [window for window in result.windows if window.flow == flow and not window.lost]


def shape(windows):
    return [(window.wseq, window.flags, len(window.tail), len(window.payload)) for window in windows]


def answer(read):
    return (read.mode, read.tail_valid, read.tail_length, read.disc, read.wseq, read.windows, read.payload_bytes)


def balance(result):
    return result.balances[-1].cells, result.balances[-1].units


# BYPASS WINDOWS
def test_bypass_traffic():
    host = Host()
    host.flow_command(5, BYPASS)
    first, second = data(80, 1), data(30, 3)
    host.packet(5, 0, first)
    host.packet(6, 1, data(80, 2))
    host.packet(5, 0, second)
    host.packet(6, 1, data(30, 4))
    host.drain()
    result = run_text(host.text())

    bypass = sent(result, 5)
    assert shape(bypass) == [(0, FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 80), (1, FLAG_BYPASS | FLAG_END, 0, 30)]
    assert bypass[0].data() == window_bytes(FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 5, 0, b"", first)
    assert bypass[1].data() == window_bytes(FLAG_BYPASS | FLAG_END, 0, 5, 1, b"", second)
    assert shape(sent(result, 6)) == [(0, FLAG_END, 0, 80), (1, FLAG_END, 64, 30)]

    statistics = result.statistics
    assert (statistics[0x0119], statistics[0x011A], statistics[0x011B], statistics[0x011C]) == (2, 110, 1, 0)
    assert statistics[0x0115] == 0 and statistics[0x010F] == 0
    assert balance(result) == (32, 80)


def test_write_of_the_mode_already_set_changes_nothing():
    host = Host()
    host.packet(12, 0, data(80, 1))
    host.flow_command(12, NORMAL)
    host.packet(12, 0, data(10, 2))
    host.flow_command(12, BYPASS)
    host.flow_command(12, BYPASS)
    host.packet(12, 0, data(10, 3))
    host.flow_command(12, BYPASS)
    host.packet(12, 0, data(10, 4))
    result = run_text(host.text())
    assert shape(sent(result, 12)) == [(0, FLAG_END, 0, 80), (1, FLAG_END, 64, 10),
                                       (2, FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 10),
                                       (3, FLAG_BYPASS | FLAG_END, 0, 10)]
    assert result.statistics[0x011B] == 4
    assert result.statistics[0x0115] == 0 and result.statistics[0x010F] == 0


# A packet of 40 cells closes a window at its 36th cell, the mode write
# follows that cell, and the last four cells close the second window.
def split_packet_with_mode_write(before, after):
    host = Host()
    host.flow_command(7, before)
    host.packet(7, 0, data(100, 1))
    cells = host.packet_cells(7, 0, data(40 * 56, 2))
    for cell in cells[:36]:
        host.cell(**cell)
    host.flow_command(7, after)
    for cell in cells[36:]:
        host.cell(**cell)
    host.packet(7, 0, data(20, 3))
    host.drain()
    return run_text(host.text())


def test_mode_change_to_bypass_inside_a_split_packet():
    result = split_packet_with_mode_write(NORMAL, BYPASS)
    windows = sent(result, 7)
    assert shape(windows) == [(0, FLAG_END, 0, 100), (1, 0, 64, 2016),
                              (2, FLAG_DISC | FLAG_BYPASS | FLAG_CONT | FLAG_END, 0, 224),
                              (3, FLAG_BYPASS | FLAG_END, 0, 20)]
    assert windows[1].tail == data(100, 1)[-64:]
    assert windows[2].payload == data(40 * 56, 2)[2016:]
    assert result.statistics[0x0119] == 2 and result.statistics[0x011A] == 244
    assert balance(result) == (32, 80)


def test_mode_change_to_normal_inside_a_split_packet():
    result = split_packet_with_mode_write(BYPASS, NORMAL)
    windows = sent(result, 7)
    assert shape(windows) == [(0, FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 100), (1, FLAG_BYPASS, 0, 2016),
                              (2, FLAG_DISC | FLAG_CONT | FLAG_END, 0, 224), (3, FLAG_END, 64, 20)]
    assert windows[3].tail == data(40 * 56, 2)[-64:]
    assert result.statistics[0x0119] == 2 and result.statistics[0x011A] == 2116
    assert balance(result) == (32, 80)


# MODE WRITES MEETING INVALIDATIONS AND FLUSHES
def flush_of(host, flow):
    host.cell(**host.packet_cells(flow, 2, data(150, 2))[0])
    host.rx_loss()
    host.rx_recover()


def invalidation_of(host, flow):
    host.flow_command(flow, 1)


@pytest.mark.parametrize("invalidate", [flush_of, invalidation_of], ids=["flush", "invalidation"])
@pytest.mark.parametrize("mode_first", [True, False], ids=["mode_first", "mode_last"])
def test_mode_write_meets_an_invalidation(invalidate, mode_first):
    host = Host()
    host.packet(8, 0, data(100, 1))
    for step in ([lambda: host.flow_command(8, BYPASS), lambda: invalidate(host, 8)] if mode_first
                 else [lambda: invalidate(host, 8), lambda: host.flow_command(8, BYPASS)]):
        step()
    host.flow_read(8)
    host.packet(8, 0, data(30, 3))
    host.drain()
    result = run_text(host.text())

    assert shape(sent(result, 8)) == [(0, FLAG_END, 0, 100), (1, FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 30)]
    [read] = result.reads
    assert answer(read) == (1, 0, 0, 1, 1, 1, 100)
    assert result.statistics[0x011B] == 1 and result.statistics[0x010F] == 1
    assert balance(result) == (32, 80)


# COUNTS
@pytest.mark.parametrize("command, tail", [(NORMAL, (1, 64)), (BYPASS, (0, 0))], ids=["normal", "bypass"])
def test_read_gives_exact_bytes_of_44_100_and_2016(command, tail):
    host = Host()
    host.flow_command(10, command)
    for length, seed in ((44, 1), (100, 2), (2016, 3)):
        host.packet(10, seed, data(length, seed))
    host.flow_read(10)
    result = run_text(host.text())
    [read] = result.reads
    mode = 1 if command == BYPASS else 0
    assert answer(read) == (mode, *tail, 0, 3, 3, 2160)


def test_thousand_bypass_windows_of_44_bytes_count_every_byte():
    host = Host()
    host.flow_command(17, BYPASS)
    for index in range(1000):
        host.packet(17, index % 64, data(44, index))
    host.flow_read(17)
    result = run_text(host.text())
    assert answer(result.reads[0]) == (1, 0, 0, 0, 1000, 1000, 44000)
    assert result.statistics[0x0119] == 1000 and result.statistics[0x011A] == 44000


def test_byte_count_carries_into_word_4_and_wraps():
    host = Host()
    host.state(18, 3, 0xFFFFFFF0)
    host.packet(18, 0, data(44, 1))
    host.flow_read(18)
    host.state(18, 2, 0xFFFFFFFF)
    host.state(18, 3, 0xFFFFFFFF)
    host.state(18, 4, 0xFFFFFFFF)
    host.state(18, 0, 0xFFFFFFFF)
    host.packet(18, 0, data(100, 2))
    host.flow_read(18)
    result = run_text(host.text())
    assert answer(result.reads[0]) == (0, 1, 44, 0, 1, 1, 0x1_0000_001C)
    assert answer(result.reads[1]) == (0, 1, 64, 0, 0, 0, 99)
    assert [window.wseq for window in sent(result, 18)] == [0, 0xFFFFFFFF]


# RESERVED MODES
def test_reserved_mode_planted_then_read_and_window():
    host = Host()
    first = data(100, 1)
    host.packet(11, 0, first)
    host.state(11, 1, 2 << 12 | 1 << 8 | 64)
    host.flow_read(11)
    host.packet(11, 0, data(20, 2))
    host.flow_read(11)
    host.packet(11, 0, data(20, 3))
    result = run_text(host.text())

    before, after = result.reads
    assert answer(before) == (2, 1, 64, 0, 1, 1, 100)
    windows = sent(result, 11)
    assert shape(windows) == [(0, FLAG_END, 0, 100), (1, FLAG_END, 64, 20), (2, FLAG_END, 64, 20)]
    assert windows[1].tail == first[-64:]
    assert answer(after) == (0, 1, 64, 0, 2, 2, 120)
    assert result.statistics[0x011C] == 1


def test_reserved_mode_without_tail_and_a_write_of_bypass():
    host = Host()
    host.packet(19, 0, data(100, 1))
    host.state(19, 1, 3 << 12 | 1 << 9 | 17)
    host.flow_read(19)
    host.flow_command(19, BYPASS)
    host.flow_read(19)
    host.packet(19, 0, data(20, 2))
    result = run_text(host.text())
    assert answer(result.reads[0]) == (3, 0, 17, 1, 1, 1, 100)
    assert answer(result.reads[1]) == (1, 0, 0, 1, 1, 1, 100)
    assert shape(sent(result, 19))[1] == (1, FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 20)
    assert result.statistics[0x011C] == 1 and result.statistics[0x011B] == 1


def test_reserved_mode_with_a_stale_tail_length():
    host = Host()
    host.state(22, 1, 2 << 12 | 40)
    host.packet(22, 0, data(10, 1))
    host.flow_read(22)
    result = run_text(host.text())
    assert shape(sent(result, 22)) == [(0, FLAG_END, 0, 10)]
    assert answer(result.reads[0]) == (0, 1, 10, 0, 1, 1, 10)


def test_write_of_normal_on_a_reserved_mode_is_a_change():
    host = Host()
    host.packet(23, 0, data(30, 3))
    host.state(23, 1, 2 << 12 | 1 << 8 | 30)
    host.flow_command(23, NORMAL)
    host.flow_read(23)
    host.packet(23, 0, data(20, 4))
    result = run_text(host.text())
    assert answer(result.reads[0]) == (0, 0, 0, 1, 1, 1, 30)
    assert shape(sent(result, 23))[1] == (1, FLAG_DISC | FLAG_END, 0, 20)
    assert result.statistics[0x011C] == 1 and result.statistics[0x011B] == 1


@pytest.mark.parametrize("setup, value, message", [
    ([], 1 << 8 | 10, "the flow holds no tail"),
    ([("packet", 100)], 1 << 8 | 60, "a tail of 64 bytes"),
    ([("packet", 100)], 1 << 12 | 1 << 8 | 64, "tail valid in bypass mode"),
    ([], 1 << 10, "sets bits outside"),
    ([("invalidate",)], 1 << 9 | 5, "may still hold"),
    ([("invalidate",)], 0, "may still hold"),
])
def test_state_word_1_plants_the_model_cannot_follow(setup, value, message):
    host = Host()
    for step in setup:
        if step[0] == "packet":
            host.packet(24, 0, data(step[1], 1))
        else:
            host.flow_command(24, 1)
    host.state(24, 1, value)
    with pytest.raises(ModelError, match=message):
        run_text(host.text())


def test_state_after_invalidation_with_the_bits_it_would_get():
    host = Host()
    host.packet(25, 0, data(100, 1))
    host.flow_command(25, 1)
    host.state(25, 1, 2 << 12 | 1 << 9)
    host.packet(25, 0, data(10, 2))
    result = run_text(host.text())
    assert shape(sent(result, 25))[1] == (1, FLAG_DISC | FLAG_END, 0, 10)
    assert result.statistics[0x011C] == 1


# LOSSES AND RESETS
def test_bypass_flow_through_an_ingress_loss():
    host = Host()
    host.flow_command(12, BYPASS)
    host.packet(12, 0, data(60, 1))
    host.cell(**host.packet_cells(12, 1, data(150, 2))[0])
    host.rx_loss()
    host.rx_recover()
    host.packet(12, 1, data(30, 3))
    host.packet(12, 1, data(30, 4))
    host.flow_read(12)
    host.drain()
    result = run_text(host.text())
    assert shape(sent(result, 12)) == [(0, FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 60),
                                       (1, FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 30),
                                       (2, FLAG_BYPASS | FLAG_END, 0, 30)]
    assert answer(result.reads[0]) == (1, 0, 0, 0, 3, 3, 120)
    assert balance(result) == (32, 80)


def test_bypass_flow_through_an_engine_loss():
    host = Host()
    host.flow_command(13, BYPASS)
    host.packet(13, 0, data(60, 1))
    host.packet(13, 0, data(70, 2))
    host.packet(14, 1, data(80, 3))
    host.link_loss(0, drops=[(13, 1)], logged=[13])
    host.link_recover(0)
    host.packet(13, 0, data(30, 3))
    host.flow_read(13)
    host.drain()
    result = run_text(host.text())
    windows = [window for window in result.windows if window.flow == 13]
    assert [(window.wseq, window.flags, window.lost) for window in windows] == [
        (0, FLAG_DISC | FLAG_BYPASS | FLAG_END, ""), (1, FLAG_BYPASS | FLAG_END, "link0"),
        (2, FLAG_DISC | FLAG_BYPASS | FLAG_END, "")]
    assert answer(result.reads[0]) == (1, 0, 0, 0, 3, 3, 160)
    assert result.statistics[0x0119] == 2 and result.statistics[0x011A] == 90
    assert result.windows_sent == 3
    assert balance(result) == (32, 80)


@pytest.mark.parametrize("domain", ["clk_core", "clk_sram", "all"])
def test_flow_state_clear_returns_every_flow_to_normal(domain):
    host = Host()
    host.flow_command(15, BYPASS)
    host.packet(15, 0, data(60, 1))
    host.reset(domain)
    host.packet(15, 0, data(30, 2))
    host.packet(15, 0, data(30, 3))
    host.flow_read(15)
    result = run_text(host.text())
    assert shape(sent(result, 15)) == [(0, FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 60), (0, FLAG_END, 0, 30),
                                       (1, FLAG_END, 30, 30)]
    assert answer(result.reads[0]) == (0, 1, 60, 0, 2, 2, 60)


@pytest.mark.parametrize("domain", ["clk_rx", "clk_tx", "clk_reg"])
def test_mode_and_counts_kept_through_a_reset(domain):
    host = Host()
    host.flow_command(16, BYPASS)
    host.packet(16, 0, data(60, 1))
    host.packet(26, 1, data(70, 2))
    host.reset(domain)
    host.packet(16, 0, data(30, 2))
    host.packet(26, 1, data(20, 3))
    host.flow_read(16)
    host.flow_read(26)
    host.drain()
    result = run_text(host.text())
    assert shape(sent(result, 16)) == [(0, FLAG_DISC | FLAG_BYPASS | FLAG_END, 0, 60),
                                       (1, FLAG_BYPASS | FLAG_END, 0, 30)]
    assert shape(sent(result, 26)) == [(0, FLAG_END, 0, 70), (1, FLAG_END, 64, 20)]
    assert answer(result.reads[0]) == (1, 0, 0, 0, 2, 2, 90)
    assert answer(result.reads[1]) == (0, 1, 64, 0, 2, 2, 90)
    counted = (1, 30) if domain == "clk_reg" else (2, 90)
    assert (result.statistics[0x0119], result.statistics[0x011A]) == counted
    assert balance(result) == (32, 80)
