import random

import pytest

from normalizer_ref import Host, run_text
from normalizer_ref.formats import FLAG_BYPASS, FLAG_CONT, FLAG_DISC, FLAG_END, lane_of, window_bytes


def data(length, seed):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(length))


def sent(result, flow):
    return [window for window in result.windows if window.flow == flow and not window.lost]


def same_lane_flows(count, lane=2):
    return [flow for flow in range(1, 1000) if lane_of(flow) == lane][:count]


# SINGLE WINDOWS
def test_first_window_has_no_tail():
    host = Host()
    payload = data(44, 1)
    host.packet(9, 4, payload)
    [window] = run_text(host.text()).windows
    assert (window.wseq, window.flags, window.tail, window.payload) == (0, FLAG_END, b"", payload)
    assert window.data() == window_bytes(FLAG_END, 4, 9, 0, b"", payload)


def test_bytes_past_valid_never_reach_the_window():
    host = Host()
    host.packet(9, 4, data(57, 2))
    [window] = run_text(host.text()).windows
    assert window.payload == data(57, 2)
    assert len(window.data()) == 16 + 57 + 4


# TAILS
@pytest.mark.parametrize("length", range(65))
def test_tail_of_every_length(length):
    host = Host()
    first, second = data(length, 10), data(7, 11)
    if length:
        host.packet(3, 0, first)
    host.packet(3, 0, second)
    window = sent(run_text(host.text()), 3)[-1]
    assert window.data()[12] == length
    assert window.tail == first
    assert window.data()[16:16 + length] == first
    assert window.flags == FLAG_END


def test_tail_grows_one_byte_per_window_up_to_64():
    host = Host()
    for index in range(70):
        host.packet(3, 0, bytes([index]))
    windows = sent(run_text(host.text()), 3)
    assert [len(window.tail) for window in windows] == list(range(65)) + [64] * 5
    assert windows[69].tail == bytes(range(5, 69))


def test_packet_shorter_than_tail_keeps_part_of_old_tail():
    host = Host()
    first, second, third = data(100, 20), data(10, 21), data(20, 22)
    for packet in (first, second, third):
        host.packet(77, 5, packet)
    windows = sent(run_text(host.text()), 77)
    assert windows[1].tail == first[-64:]
    assert windows[2].tail == first[-54:] + second
    assert [window.wseq for window in windows] == [0, 1, 2]


# SPLIT PACKETS
def expected_split(cells, last_valid=56):
    lengths = [56] * (cells - 1) + [last_valid]
    windows = []
    for start in range(0, cells, 36):
        windows.append(sum(lengths[start:start + 36]))
    return windows


@pytest.mark.parametrize("cells", [36, 37, 72, 73])
def test_split_packet(cells):
    host = Host()
    payload = data(cells * 56, cells)
    host.packet(1000, 12, payload)
    result = run_text(host.text())
    windows = sent(result, 1000)

    lengths = expected_split(cells)
    assert [len(window.payload) for window in windows] == lengths
    assert b"".join(window.payload for window in windows) == payload
    assert [window.wseq for window in windows] == list(range(len(lengths)))

    flags = [FLAG_CONT] * len(lengths)
    flags[0] = 0
    flags[-1] |= FLAG_END
    assert [window.flags for window in windows] == flags

    assert windows[0].tail == b""
    for previous, window in zip(windows, windows[1:]):
        assert window.tail == previous.payload[-64:]
    assert result.balances[-1].cells == 32 and result.balances[-1].units == 80


def test_split_packet_with_short_last_cell():
    host = Host()
    payload = data(72 * 56 + 9, 5)
    host.packet(1000, 12, payload)
    windows = sent(run_text(host.text()), 1000)
    assert [len(window.payload) for window in windows] == [2016, 2016, 9]
    assert [window.flags for window in windows] == [0, FLAG_CONT, FLAG_CONT | FLAG_END]


def test_36th_cell_closes_window_and_one_byte_follows():
    host = Host()
    payload = data(36 * 56 + 1, 6)
    host.packet(8, 2, payload)
    windows = sent(run_text(host.text()), 8)
    assert [len(window.payload) for window in windows] == [2016, 1]
    assert windows[1].tail == payload[2016 - 64:2016]


def test_full_window_with_full_tail_is_2100_bytes():
    host = Host()
    host.packet(8, 2, data(2016, 1))
    host.packet(8, 2, data(2016, 2))
    windows = sent(run_text(host.text()), 8)
    assert len(windows[0].data()) == 2036
    assert len(windows[1].data()) == 2100


# INTERLEAVING AND ORDER
def test_64_channels_interleaved():
    host = Host()
    packets = {channel: data(3 * 56 - channel, channel) for channel in range(64)}
    host.interleave(*(host.packet_cells(500 + channel, channel, packet) for channel, packet in packets.items()))
    result = run_text(host.text())
    assert len(result.windows) == 64
    for window in result.windows:
        assert window.payload == packets[window.channel]
        assert window.flow == 500 + window.channel
    assert [window.order for window in result.windows] == list(range(64))


def test_windows_of_one_flow_follow_closing_order():
    host = Host()
    longer, shorter = data(150, 1), data(100, 2)
    host.interleave(host.packet_cells(40, 1, longer), host.packet_cells(40, 2, shorter))
    windows = sent(run_text(host.text()), 40)
    assert [window.payload for window in windows] == [shorter, longer]
    assert windows[1].tail == shorter[-64:]
    assert [window.channel for window in windows] == [2, 1]


def test_flows_f_g_f_on_one_lane():
    f, g = same_lane_flows(2)
    host = Host()
    first, other, second = data(90, 1), data(70, 2), data(30, 3)
    host.packet(f, 0, first)
    host.packet(g, 1, other)
    host.packet(f, 2, second)
    result = run_text(host.text())
    assert lane_of(f) == lane_of(g)
    assert sent(result, g)[0].tail == b""
    assert [window.wseq for window in sent(result, f)] == [0, 1]
    assert sent(result, f)[1].tail == first[-64:]
    assert sent(result, f)[1].flags == FLAG_END


def test_flow_returns_to_its_lane_two_windows_later():
    f, g, h = same_lane_flows(3, lane=1)
    host = Host()
    packets = [(f, data(80, 1)), (g, data(20, 2)), (h, data(40, 3)), (f, data(10, 4)), (g, data(5, 5))]
    for channel, (flow, payload) in enumerate(packets):
        host.packet(flow, channel, payload)
    result = run_text(host.text())
    assert sent(result, f)[1].tail == packets[0][1][-64:]
    assert sent(result, g)[1].tail == packets[1][1]
    assert sent(result, h)[0].tail == b""
    assert {window.lane for window in result.windows} == {1}


# INVALIDATION ORDER
def test_invalidation_between_w1_and_w3():
    host = Host()
    w0, w1, lost, w3, w4 = data(80, 1), data(30, 2), data(150, 3), data(20, 4), data(50, 5)
    host.packet(6, 0, w0)
    host.packet(6, 0, w1)
    host.packet(6, 0, lost, faults={1: "PPAR3"})
    host.packet(6, 0, w3)
    host.packet(6, 0, w4)
    windows = sent(run_text(host.text()), 6)

    assert [window.wseq for window in windows] == [0, 1, 2, 3]
    assert windows[1].tail == w0[-64:] and windows[1].flags == FLAG_END
    assert windows[2].tail == b"" and windows[2].flags == FLAG_DISC | FLAG_END
    assert windows[2].payload == w3
    assert windows[3].tail == w3 and windows[3].flags == FLAG_END


def test_error_on_other_channel_invalidates_at_its_cell():
    host = Host()
    host.packet(6, 0, data(80, 1))
    open_packet = host.packet_cells(6, 1, data(100, 2))
    host.cell(**open_packet[0])
    host.packet(6, 2, data(60, 3), faults={0: "PPAR0"})
    host.cell(**open_packet[1])
    windows = sent(run_text(host.text()), 6)
    assert windows[1].flags == FLAG_DISC | FLAG_END
    assert windows[1].tail == b""


def test_host_invalidation_while_window_open():
    host = Host()
    host.packet(6, 0, data(80, 1))
    cells = host.packet_cells(6, 1, data(100, 2))
    host.cell(**cells[0])
    host.flow_command(6, 1)
    host.cell(**cells[1])
    host.packet(6, 1, data(10, 3))
    result = run_text(host.text())
    windows = sent(result, 6)
    assert [(window.flags, len(window.tail)) for window in windows] == [
        (FLAG_END, 0), (FLAG_DISC | FLAG_END, 0), (FLAG_END, 64)]
    assert result.statistics[0x010F] == 1


def test_invalidation_of_a_cleared_flow_sets_disc():
    host = Host()
    host.flow_command(11, 1)
    host.flow_command(11, 1)
    host.packet(11, 0, data(10, 1))
    result = run_text(host.text())
    [window] = result.windows
    assert (window.wseq, window.flags, window.tail) == (0, FLAG_DISC | FLAG_END, b"")
    assert result.statistics[0x010F] == 2


def test_mode_writes():
    host = Host()
    host.packet(12, 0, data(80, 1))
    host.flow_command(12, 2)
    host.packet(12, 0, data(10, 2))
    host.flow_command(12, 3)
    host.flow_command(12, 0)
    host.packet(12, 0, data(10, 3))
    result = run_text(host.text())
    windows = sent(result, 12)
    assert [window.flags for window in windows] == [FLAG_END, FLAG_END, FLAG_DISC | FLAG_BYPASS | FLAG_END]
    assert [len(window.tail) for window in windows] == [0, 64, 0]
    assert len(result.reads) == 1
    assert result.statistics[0x0115] == 0
    assert result.statistics[0x010F] == 0
    assert result.statistics[0x011B] == 2


def test_statistics_of_clean_traffic():
    host = Host()
    host.packet(1, 0, data(37 * 56, 1))
    host.packet(2, 1, data(3, 2))
    result = run_text(host.text())
    assert result.statistics[0x0100] == 38
    assert result.statistics[0x0109] == 3
    assert result.windows_sent == 3
    assert all(value == 0 for address, value in result.statistics.items() if address not in (0x0100, 0x0109))
