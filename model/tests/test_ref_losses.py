import random

import pytest

from normalizer_ref import Host, run_text
from normalizer_ref.engine import EVENT_LOG_CLEARED, ModelError
from normalizer_ref.formats import CAUSES, FLAG_DISC, FLAG_END
from normalizer_ref.stimulus import StimulusError, format_cell


def data(length, seed):
    rng = random.Random(seed)
    return bytes(rng.getrandbits(8) for _ in range(length))


def events(result):
    return [event if event == EVENT_LOG_CLEARED else (CAUSES[event.cause], event.channel, event.flow)
            for event in result.events]


def sent(result, flow):
    return [window for window in result.windows if window.flow == flow and not window.lost]


def balance(result):
    return result.balances[-1].cells, result.balances[-1].units


# INGRESS CLOCK LOSS
def ingress_loss_case(loss):
    host = Host()
    host.packet(60, 1, data(80, 1))
    open_60 = host.packet_cells(60, 1, data(150, 2))
    open_61 = host.packet_cells(61, 2, data(100, 3))
    host.cell(**open_60[0])
    host.cell(**open_60[1])
    host.cell(**open_61[0])
    loss(host)
    host.cell(**open_60[2])
    host.packet(60, 1, data(20, 4))
    host.packet(61, 2, data(20, 5))
    host.drain()
    return run_text(host.text())


def rx_loss(host):
    host.rx_loss()
    host.lines.append(format_cell(62, 9, 1, 1, 0, 10, 0, 0, bytes(56)))
    host.rx_recover()


def test_ingress_loss_flushes_open_windows():
    result = ingress_loss_case(rx_loss)
    assert events(result) == [("FLUSH", 1, 60), ("FLUSH", 2, 61)]
    assert [(window.wseq, window.flags, len(window.tail)) for window in sent(result, 60)] == [
        (0, FLAG_END, 0), (1, FLAG_DISC | FLAG_END, 0)]
    assert [(window.wseq, window.flags) for window in sent(result, 61)] == [(0, FLAG_DISC | FLAG_END)]
    assert result.ignored_cells == 1
    assert result.statistics[0x0112] == 1
    assert result.statistics[0x0107] == 1
    assert result.statistics[0x010A] == 2
    assert balance(result) == (32, 80)


def test_clk_rx_reset_is_an_ingress_loss():
    result = ingress_loss_case(lambda host: host.reset("clk_rx"))
    assert events(result) == [("FLUSH", 1, 60), ("FLUSH", 2, 61)]
    assert result.statistics[0x0112] == 0
    assert len(result.windows) == 3
    assert balance(result) == (32, 80)


def test_counts_restart_after_rx_ready_rises():
    host = Host()
    host.packet(63, 0, data(500, 1))
    host.rx_loss()
    host.rx_recover()
    host.packet(63, 0, data(500, 2))
    text = host.text()
    assert "CELL 63 0 1 0 0 56 0 0 " in text
    result = run_text(text)
    assert events(result) == []
    assert balance(result) == (32, 80)


def test_unfound_units_are_forgiven_by_the_grant():
    host = Host()
    host.packet(64, 0, data(10, 1), faults={0: "HPAR"})
    before = run_text(host.text())
    host.rx_loss()
    host.rx_recover()
    host.drain()
    after = run_text(host.text())
    assert balance(before) == (32, 76)
    assert after.balances[0].units == 80


# A closing cell on channel 4 and the first cell of a packet on channel 5,
# the loss naming the words that followed each at the pins
def cells_before_loss(*words):
    host = Host()
    host.packet(66, 4, data(40, 1))
    host.cell(**host.packet_cells(67, 5, data(200, 2))[0])
    host.rx_loss(*reversed(words))
    host.rx_recover()
    host.packet(66, 4, data(30, 3))
    host.packet(67, 5, data(30, 4))
    host.drain()
    return run_text(host.text())


def test_cells_far_enough_ahead_of_a_loss_are_taken():
    result = cells_before_loss(19, 11)
    assert [(window.wseq, window.flags) for window in sent(result, 66)] == [(0, FLAG_END), (1, FLAG_END)]
    assert events(result) == [("FLUSH", 5, 67)]
    assert result.statistics[0x0100] == 4
    assert balance(result) == (32, 80)


# The old model took every cell whose last word had reached the pins.
def test_cell_too_close_to_a_loss_is_cut():
    result = cells_before_loss(17, 9)
    assert [(window.wseq, window.flags) for window in sent(result, 66)] == [(0, FLAG_END), (1, FLAG_END)]
    assert events(result) == []
    assert result.statistics[0x0100] == 3
    assert result.statistics[0x010A] == 0
    assert balance(result) == (32, 80)


def test_both_cells_too_close_to_a_loss_are_cut():
    result = cells_before_loss(8, 0)
    assert [(window.wseq, window.flags) for window in sent(result, 66)] == [(0, FLAG_END)]
    assert [(window.wseq, window.flags) for window in sent(result, 67)] == [(0, FLAG_END)]
    assert events(result) == []
    assert result.statistics[0x0100] == 2
    assert result.statistics[0x0109] == 2
    assert balance(result) == (32, 80)


# Ten words behind a cell leave the outcome to the receiver's divider phase
def test_cell_inside_the_band_cannot_be_modelled():
    with pytest.raises(ModelError, match="followed by 10 words"):
        cells_before_loss(18, 10)


def test_loss_without_words_takes_every_cell():
    result = cells_before_loss()
    assert result.statistics[0x0100] == 4
    assert events(result) == [("FLUSH", 5, 67)]


def test_words_of_a_loss_stop_at_the_last_recovery():
    host = Host()
    host.packet(68, 6, data(20, 1))
    host.rx_loss(300, 308)
    host.rx_recover()
    host.rx_loss(2, 10)
    host.rx_recover()
    result = run_text(host.text())
    assert len(sent(result, 68)) == 1


@pytest.mark.parametrize("text, message", [
    ("RX_LOSS 1 9 17\n", "RX_LOSS takes 0 to 2 fields"),
    ("RX_LOSS x\n", "is not a decimal number"),
])
def test_rx_loss_field_errors(text, message):
    with pytest.raises(StimulusError, match=message):
        run_text(text)


def test_ingress_loss_while_both_links_are_down():
    host = Host()
    host.cell(**host.packet_cells(65, 3, data(100, 1))[0])
    host.link_loss(0)
    host.link_loss(1)
    host.rx_loss()
    host.rx_recover()
    host.link_recover(0)
    host.link_recover(1)
    host.packet(65, 3, data(10, 2))
    result = run_text(host.text())
    assert events(result) == [("FLUSH", 3, 65)]
    assert result.statistics[0x0113] == 1 and result.statistics[0x0114] == 1
    assert balance(result) == (32, 80)


# ENGINE LINK LOSS
def link_loss_case(loss):
    host = Host()
    host.packet(70, 0, data(80, 1))
    host.packet(70, 0, data(90, 2))
    host.packet(71, 1, data(300, 3))
    cells_72 = host.packet_cells(72, 2, data(200, 4))
    host.cell(**cells_72[0])
    host.cell(**cells_72[1])
    loss(host)
    host.cell(**cells_72[2])
    host.cell(**cells_72[3])
    host.cell(**host.packet_cells(73, 4, data(100, 5))[1])
    host.packet(70, 0, data(10, 6))
    host.packet(71, 1, data(10, 7))
    host.packet(72, 2, data(10, 8))
    host.drain()
    return run_text(host.text())


def test_link_loss_with_cells_still_arriving():
    def loss(host):
        host.link_loss(0, drops=[(71, 0)], logged=[70, 70])
        host.link_recover(0)

    result = link_loss_case(loss)
    assert events(result) == [("LINK_LOG", 0, 71), ("LINK_LOG", 0, 70), ("LINK_LOG", 0, 70),
                              ("FLUSH", 2, 72), ("NO_SOP", 4, 73)]
    assert [window.wseq for window in result.windows if window.flow == 71 and window.lost] == [0]
    assert [(window.wseq, window.flags, len(window.tail)) for window in sent(result, 70)] == [
        (0, FLAG_END, 0), (1, FLAG_END, 64), (2, FLAG_DISC | FLAG_END, 0)]
    assert [(window.wseq, window.flags) for window in sent(result, 71)] == [(1, FLAG_DISC | FLAG_END)]
    assert [(window.wseq, window.flags) for window in sent(result, 72)] == [(0, FLAG_DISC | FLAG_END)]
    assert result.statistics[0x0113] == 1
    assert result.statistics[0x010A] == 2
    assert result.statistics[0x010F] == 4
    assert result.statistics[0x0107] == 3
    assert result.windows_sent == 5
    assert balance(result) == (32, 80)


def test_clk_tx_reset_is_a_loss_of_both_links():
    def loss(host):
        host.reset("clk_tx", drops=[(71, 0)], logged=[70])

    result = link_loss_case(loss)
    assert events(result) == [("LINK_LOG", 0, 71), ("LINK_LOG", 0, 70), ("FLUSH", 2, 72), ("NO_SOP", 4, 73)]
    assert result.statistics[0x0113] == 0 and result.statistics[0x0114] == 0
    assert [window.lost for window in result.windows if window.lost] == ["clk_tx"]
    assert balance(result) == (32, 80)


def test_link_loss_needs_a_closed_window_to_drop():
    host = Host()
    host.packet(70, 0, data(80, 1))
    host.link_loss(1, drops=[(70, 1)])
    with pytest.raises(ModelError, match="no window of flow 70 WSEQ 1"):
        run_text(host.text())


def test_window_cannot_be_dropped_twice():
    host = Host()
    host.packet(70, 0, data(80, 1))
    host.link_loss(1, drops=[(70, 0)])
    host.reset("clk_tx", drops=[(70, 0)])
    with pytest.raises(ModelError, match="already dropped"):
        run_text(host.text())


@pytest.mark.parametrize("text, message", [
    ("RX_RECOVER\n", "without an RX_LOSS"),
    ("LINK_RECOVER 1\n", "without a LINK_LOSS"),
    ("LINK_LOSS 0\nLINK_LOSS 0\n", "already out of service"),
    ("RX_LOSS\nDRAIN\n", "DRAIN while rx_ready is low"),
    ("RX_LOSS\nRX_LOSS\n", "already low"),
    ("RX_LOSS\nRESET clk_core\n", "while rx_ready is low"),
])
def test_event_order_errors(text, message):
    with pytest.raises(ModelError, match=message):
        run_text(text)


# DOMAIN RESETS
@pytest.mark.parametrize("domain", ["clk_core", "clk_sram", "all"])
def test_core_reset_clears_every_context(domain):
    host = Host()
    host.packet(80, 0, data(100, 1))
    host.packet(80, 0, data(100, 2))
    host.flow_command(81, 1)
    host.cell(**host.packet_cells(82, 3, data(100, 3))[0])
    before = run_text(host.text()).statistics
    host.reset(domain, drops=[(80, 1)])
    host.cell(**host.packet_cells(82, 3, data(100, 3))[1])
    for flow in (80, 81, 82):
        host.packet(flow, flow - 80, data(30, flow))
    host.drain()
    result = run_text(host.text())

    assert [(window.flow, window.wseq, window.flags, len(window.tail)) for window in result.windows
            if window.order >= 2] == [(80, 0, FLAG_END, 0), (81, 0, FLAG_END, 0), (82, 0, FLAG_END, 0)]
    assert [window.lost for window in result.windows] == ["", domain, "", "", ""]
    no_sop = [("NO_SOP", 3, 82)]
    if domain == "all":
        assert events(result) == [EVENT_LOG_CLEARED] + no_sop
        assert result.statistics[0x0100] == 3
    else:
        assert events(result) == no_sop
        assert result.statistics[0x0100] == before[0x0100] + 3
        assert result.statistics[0x010A] == 0
    assert balance(result) == (32, 80)


def test_clk_reg_reset_clears_statistics_and_event_log_only():
    host = Host()
    host.packet(90, 0, data(100, 1), faults={1: "PPAR0"})
    host.packet(91, 1, data(100, 2))
    host.drain()
    host.reset("clk_reg")
    host.packet(91, 1, data(10, 3))
    result = run_text(host.text())
    assert events(result) == [("PAYLOAD_PARITY", 0, 90), EVENT_LOG_CLEARED]
    assert sent(result, 91)[1].tail == data(100, 2)[-64:]
    assert result.statistics[0x0100] == 1
    assert result.statistics[0x0108] == 0
    assert result.windows_sent == 1
    assert [entry.point for entry in result.balances] == ["drain1", "end"]


# LOSS AND CLK_TX RESET TOGETHER
def test_loss_while_clk_tx_is_held_is_not_counted_or_flushed():
    def loss(host):
        host.reset("clk_tx", drops=[(71, 0)], logged=[70])
        host.link_loss(0)
        host.reset_end("clk_tx")
        host.link_recover(0)

    result = link_loss_case(loss)
    assert events(result) == [("LINK_LOG", 0, 71), ("LINK_LOG", 0, 70), ("FLUSH", 2, 72), ("NO_SOP", 4, 73)]
    assert result.statistics[0x0113] == 0 and result.statistics[0x0114] == 0
    assert result.statistics[0x010A] == 2
    assert balance(result) == (32, 80)


def test_held_clk_tx_reset_after_a_loss_cleans_up_once():
    def loss(host):
        host.link_loss(0, drops=[(71, 0)], logged=[70])
        host.reset("clk_tx", logged=[70])
        host.reset_end("clk_tx")
        host.link_recover(0)

    result = link_loss_case(loss)
    assert events(result) == [("LINK_LOG", 0, 71), ("LINK_LOG", 0, 70), ("FLUSH", 2, 72), ("LINK_LOG", 0, 70),
                              ("NO_SOP", 4, 73)]
    assert result.statistics[0x0113] == 1 and result.statistics[0x0114] == 0
    assert balance(result) == (32, 80)


def test_loss_after_the_held_reset_ends_is_counted():
    host = Host()
    host.packet(70, 0, data(80, 1))
    host.reset("clk_tx")
    host.reset_end("clk_tx")
    host.link_loss(1)
    result = run_text(host.text())
    assert result.statistics[0x0114] == 1


@pytest.mark.parametrize("text, message", [
    ("RESET_END clk_tx\n", "without a RESET clk_tx"),
    ("RESET clk_tx\nRESET_END clk_tx\nRESET_END clk_tx\n", "without a RESET clk_tx"),
    ("RESET clk_rx\nRESET_END clk_rx\n", "RESET_END takes clk_tx"),
])
def test_reset_end_errors(text, message):
    with pytest.raises(StimulusError, match=message):
        run_text(text)
