import random

import pytest

from normalizer_ref import Host, run_text
from normalizer_ref.engine import ModelError
from normalizer_ref.formats import FLAG_DISC, FLAG_END
from normalizer_ref.stimulus import StimulusError


def data(length, seed):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(length))


def sent(result, flow):
    return [window for window in result.windows if window.flow == flow and not window.lost]


def record(read):
    return (read.tag, read.flow, read.status, read.mode, read.tail_valid, read.tail_length, read.disc,
            read.wseq, read.windows, read.payload_bytes)


# ANSWERS AT THEIR PLACE IN THE ORDER
def test_read_answers_with_the_state_before_later_windows():
    host = Host()
    host.flow_read(30)
    host.packet(30, 0, data(100, 1))
    host.flow_read(30)
    host.packet(30, 0, data(20, 2))
    result = run_text(host.text())
    assert [record(read) for read in result.reads] == [(1, 30, "done", 0, 0, 0, 0, 0, 0, 0),
                                                       (2, 30, "done", 0, 1, 64, 0, 1, 1, 100)]
    assert [(window.flags, len(window.tail)) for window in sent(result, 30)] == [(FLAG_END, 0), (FLAG_END, 64)]
    assert all(value == 0 for address, value in result.statistics.items() if address not in (0x0100, 0x0109))


def test_read_of_an_open_window_flow_leaves_the_window_alone():
    host = Host()
    host.packet(31, 0, data(80, 1))
    cells = host.packet_cells(31, 1, data(150, 2))
    host.cell(**cells[0])
    host.flow_read(31)
    for cell in cells[1:]:
        host.cell(**cell)
    host.flow_read(31)
    result = run_text(host.text())
    assert [record(read)[4:] for read in result.reads] == [(1, 64, 0, 1, 1, 80), (1, 64, 0, 2, 2, 230)]
    assert sent(result, 31)[1].tail == data(80, 1)[-64:]


# An error on flow f with nothing of f in the lane, then a read of f
def test_error_then_read_then_window():
    host = Host()
    host.packet(32, 0, data(100, 1))
    host.packet(32, 1, data(150, 2), faults={1: "PPAR0"})
    host.flow_read(32)
    host.packet(32, 0, data(20, 3))
    result = run_text(host.text())
    assert [record(read) for read in result.reads] == [(1, 32, "done", 0, 0, 0, 1, 1, 1, 100)]
    assert [(window.wseq, window.flags, window.tail) for window in sent(result, 32)][1] == (
        1, FLAG_DISC | FLAG_END, b"")


# An error behind a read, and behind a mode write that changes nothing
@pytest.mark.parametrize("command", [0, 2])
def test_error_behind_a_read_or_unchanged_mode_write(command):
    host = Host()
    host.packet(33, 0, data(100, 1))
    host.flow_command(33, command)
    host.packet(33, 1, data(150, 2), faults={0: "PPAR2"})
    host.packet(33, 0, data(20, 3))
    host.flow_read(33)
    result = run_text(host.text())
    windows = sent(result, 33)
    assert [(window.wseq, window.flags, len(window.tail)) for window in windows] == [
        (0, FLAG_END, 0), (1, FLAG_DISC | FLAG_END, 0)]
    reads = [record(read)[2:] for read in result.reads]
    if command == 0:
        assert reads == [("done", 0, 1, 64, 0, 1, 1, 100), ("done", 0, 1, 20, 0, 2, 2, 120)]
    else:
        assert reads == [("done", 0, 1, 20, 0, 2, 2, 120)]
        assert result.statistics[0x011B] == 1


# TAGS
def test_tags_count_from_one_and_wrap_after_fifteen():
    host = Host()
    for _ in range(17):
        host.flow_read(34)
    result = run_text(host.text())
    assert [read.tag for read in result.reads] == list(range(1, 16)) + [0, 1]


def test_only_reset_n_clears_the_tag_count():
    host = Host()
    host.flow_read(34)
    host.flow_read(34)
    for domain in ("clk_rx", "clk_core", "clk_sram", "clk_tx", "clk_reg"):
        host.reset(domain)
        host.flow_read(34)
    host.reset("all")
    host.flow_read(34)
    result = run_text(host.text())
    assert [read.tag for read in result.reads] == [1, 2, 3, 4, 5, 6, 7, 1]


def test_read_across_clk_core_reset_is_aborted():
    host = Host()
    host.packet(35, 0, data(50, 1))
    host.flow_read(35)
    host.flow_read(35)
    host.reset("clk_core")
    host.read_end(2, "aborted")
    host.flow_read(35)
    host.packet(35, 0, data(10, 2))
    result = run_text(host.text())
    assert [record(read) for read in result.reads] == [(1, 35, "done", 0, 1, 50, 0, 1, 1, 50),
                                                       (2, 35, "aborted", 0, 0, 0, 0, 0, 0, 0),
                                                       (3, 35, "done", 0, 0, 0, 0, 0, 0, 0)]
    assert (sent(result, 35)[1].wseq, len(sent(result, 35)[1].tail)) == (0, 0)


def test_read_across_clk_reg_reset_is_dropped():
    host = Host()
    host.packet(36, 0, data(50, 1))
    host.flow_read(36)
    host.reset("clk_reg")
    host.read_end(1, "dropped")
    host.flow_read(36)
    result = run_text(host.text())
    assert [record(read) for read in result.reads] == [(1, 36, "dropped", 0, 0, 0, 0, 0, 0, 0),
                                                       (2, 36, "done", 0, 1, 50, 0, 1, 1, 50)]


def test_read_across_reset_n_is_dropped_and_the_count_restarts():
    host = Host()
    host.flow_read(37)
    host.flow_read(37)
    host.reset("all")
    host.read_end(2, "dropped")
    host.flow_read(37)
    result = run_text(host.text())
    assert [(read.tag, read.status) for read in result.reads] == [(1, "done"), (2, "dropped"), (1, "done")]


def test_read_end_after_the_drops_of_its_reset():
    host = Host()
    host.packet(38, 0, data(50, 1))
    host.flow_read(38)
    host.reset("clk_core", drops=[(38, 0)])
    host.read_end(1, "aborted")
    result = run_text(host.text())
    assert result.reads[0].status == "aborted"
    assert result.windows[0].lost == "clk_core"


@pytest.mark.parametrize("text, message", [
    ("RESET clk_core\nREAD_END 1 aborted\n", "does not exist"),
    ("FLOW_CMD 5 0\nFLOW_CMD 5 0\nRESET clk_core\nREAD_END 1 aborted\n", "has tag 2"),
    ("FLOW_CMD 5 0\nRESET clk_core\nREAD_END 1 aborted\nRESET clk_reg\nREAD_END 1 dropped\n", "ended already"),
])
def test_read_end_must_name_the_last_read(text, message):
    with pytest.raises(ModelError, match=message):
        run_text(text)


@pytest.mark.parametrize("text, message", [
    ("FLOW_CMD 5 0\nREAD_END 1 aborted\n", "must follow RESET clk_core or clk_sram"),
    ("FLOW_CMD 5 0\nRESET clk_reg\nREAD_END 1 aborted\n", "must follow RESET clk_core or clk_sram"),
    ("FLOW_CMD 5 0\nRESET clk_core\nREAD_END 1 dropped\n", "must follow RESET clk_reg or all"),
    ("FLOW_CMD 5 0\nRESET clk_rx\nREAD_END 1 aborted\n", "must follow RESET"),
    ("FLOW_CMD 5 0\nRESET clk_core\nREAD_END 1 aborted\nREAD_END 1 aborted\n", "at most one read"),
    ("FLOW_CMD 5 0\nRESET clk_core\nREAD_END 16 aborted\n", "tag 16 outside 0 to 15"),
    ("FLOW_CMD 5 0\nRESET clk_core\nREAD_END 1 lost\n", "unknown read status"),
    ("FLOW_CMD 5 0\nRESET clk_core\nREAD_END 1\n", "READ_END takes 2 fields"),
    ("STATE 5 5 0\n", "word 5 outside 0 to 4"),
    ("STATE 5 1 4294967296\n", "outside 0 to 4294967295"),
    ("STATE 131072 0 0\n", "flow 131072 outside"),
    ("STATE 5 0\n", "STATE takes 3 fields"),
])
def test_read_end_and_state_field_errors(text, message):
    with pytest.raises(StimulusError, match=message):
        run_text(text)
