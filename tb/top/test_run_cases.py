import io
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import run_cases  # noqa: E402
from normalizer_ref.engine import Normalizer  # noqa: E402
from normalizer_ref.formats import window_bytes  # noqa: E402
from normalizer_ref.host import Host  # noqa: E402
from normalizer_ref.results import read_results, write_expected  # noqa: E402
from normalizer_ref.stimulus import parse  # noqa: E402

LOSS_PS = 50_000_000


def stream_with_link_loss():
    host = Host()
    host.packet(7, 1, bytes(range(100)))
    host.packet(9, 2, bytes(range(30)))
    host.lines.append(f"# at {LOSS_PS} ps")
    host.link_loss(0)
    host.link_recover(0)
    host.drain()
    return host.text()


def observed(flow, wseq, link, start):
    data = window_bytes(8, 1, flow, wseq, b"", bytes(range(100)))
    return dict(link=link, start=start, finish=start + 1000, data=data, flow=flow, wseq=wseq)


def complete(tmp_path, windows, events):
    sent = tmp_path / "sent.stim"
    sent.write_text(stream_with_link_loss())
    expected = tmp_path / "sent.exp"
    with open(expected, "w") as stream:
        write_expected(Normalizer().run(parse(sent.read_text())), stream)
    notes = []
    rest = [["EVENT", f"{word:08x}", str(LOSS_PS + 3_000_000)] for word in events]
    run_cases.complete_as_run(str(sent), str(tmp_path / "as_run.stim"), str(expected), windows, rest, notes)
    return (tmp_path / "as_run.stim").read_text().splitlines(), notes


def link_log(flow):
    return (1 << 31) | (11 << 27) | (1 << 20) | flow


def test_unseen_window_before_a_link_loss_is_dropped(tmp_path):
    lines, notes = complete(tmp_path, [observed(7, 0, 1, LOSS_PS - 9_000_000)], [link_log(9)])
    loss = lines.index("LINK_LOSS 0")
    assert lines[loss + 1] == "DROP 9 0"
    assert "LOGGED" not in " ".join(lines)
    assert not [note for note in notes if "not logged" in note]


def test_window_sent_just_before_the_loss_must_be_logged(tmp_path):
    _, notes = complete(tmp_path, [observed(7, 0, 0, LOSS_PS - 1_000_000)], [link_log(9)])
    assert [note for note in notes if "flow 7" in note and "not logged" in note]


def test_logged_flow_becomes_a_logged_line(tmp_path):
    lines, notes = complete(tmp_path, [observed(7, 0, 0, LOSS_PS - 1_000_000)], [link_log(9), link_log(7)])
    loss = lines.index("LINK_LOSS 0")
    assert lines[loss + 1:loss + 3] == ["DROP 9 0", "LOGGED 7"]
    assert not [note for note in notes if "not logged" in note]
    assert Normalizer().run(parse("\n".join(lines)))


def test_observed_file_reads_back(tmp_path):
    path = tmp_path / "observed.obs"
    rest = [["EVENT", f"{link_log(7):08x}", "0"], ["STAT", "0100", "12"], ["STAT", "010b", "2"],
            ["STAT", "010c", "3"], ["BALANCE", "end", "32", "80"]]
    run_cases.write_observed(str(path), [observed(7, 0, 0, 10)], rest)
    results = read_results(path.read_text())
    assert results.window_count == 1
    assert results.statistics["0x0100"][0] == 12
    assert results.statistics["0x010B+0x010C"][0] == 5
    assert results.balances["end"] == (32, 80)


def test_disc_after_loss_needs_a_flagged_window():
    marks = [(LOSS_PS, "RX_LOSS")]
    clean = observed(7, 1, 0, LOSS_PS + 1000)
    flagged = dict(clean, data=window_bytes(9, 1, 7, 2, b"", bytes(range(100))))
    early = dict(flagged, start=LOSS_PS - 1000)
    assert run_cases.disc_after_loss([clean, early], marks) == ["no window with DISC after the first loss"]
    assert run_cases.disc_after_loss([clean, flagged], marks) == ["1 windows with DISC after the first loss"]


def test_expected_file_keeps_what_the_design_can_show(tmp_path):
    path = tmp_path / "expected.exp"
    path.write_text("EVENT a1000000 SEQ_GAP 0 0 0\n" * 3 + "STAT 0x0100 5 cells_accepted\n"
                    "STAT 0x010B+0x010C 2 windows_sent\n")
    notes = []
    case = run_cases.Case("x", "tb_smoke", uncounted=["0x010B+0x010C"], event_limit=2)
    run_cases.adjust_expected(str(path), case, notes)
    lines = path.read_text().splitlines()
    assert sum(line.startswith("EVENT") for line in lines) == 2
    assert "STAT 0x0100 5 cells_accepted" in lines
    assert not any("0x010B+0x010C" in line for line in lines)
    assert notes == ["statistics 0x010B+0x010C not compared: 2 windows_sent expected"]


def read_record(tag, flow, status, written_ps, wseq=0):
    return ["READ", str(tag), str(flow), status, "0", "0", "0", "0", str(wseq), "0", "0", str(written_ps)]


def stream_with_read_and_reset():
    host = Host()
    host.packet(7, 1, bytes(range(100)))
    host.lines.append("# at 40000000 ps")
    host.flow_read(7)
    host.lines.append(f"# at {LOSS_PS} ps")
    host.reset("clk_core")
    host.flow_read(9)
    host.drain()
    return host.text()


def complete_reads(tmp_path, rest):
    sent = tmp_path / "sent.stim"
    sent.write_text(stream_with_read_and_reset())
    expected = tmp_path / "sent.exp"
    with open(expected, "w") as stream:
        write_expected(Normalizer().run(parse(sent.read_text())), stream)
    notes = []
    run_cases.complete_as_run(str(sent), str(tmp_path / "as_run.stim"), str(expected), [], rest, notes)
    return (tmp_path / "as_run.stim").read_text().splitlines(), notes


def test_aborted_read_gets_read_end_after_its_reset(tmp_path):
    lines, notes = complete_reads(tmp_path, [read_record(2, 9, "done", LOSS_PS + 1),
                                             read_record(1, 7, "aborted", 40_000_000)])
    reset = lines.index("RESET clk_core")
    assert lines[reset + 1:reset + 3] == ["DROP 7 0", "READ_END 1 aborted"]
    assert not [note for note in notes if "with no reset" in note]
    reads = Normalizer().run(parse("\n".join(lines))).reads
    assert [(read.tag, read.status) for read in reads] == [(1, "aborted"), (2, "done")]


def test_read_ended_with_no_reset_behind_it_is_noted(tmp_path):
    lines, notes = complete_reads(tmp_path, [read_record(1, 7, "done", 40_000_000),
                                             read_record(2, 9, "aborted", LOSS_PS + 1)])
    assert not [line for line in lines if line.startswith("READ_END")]
    assert [note for note in notes if "with no reset" in note]


def test_observed_file_carries_the_reads_in_write_order(tmp_path):
    path = tmp_path / "observed.obs"
    rest = [read_record(2, 9, "done", 20, wseq=3), read_record(1, 7, "dropped", 10)]
    run_cases.write_observed(str(path), [observed(7, 0, 0, 10)], rest)
    results = read_results(path.read_text())
    assert [(read.tag, read.flow, read.status) for read in results.reads] == [(1, 7, "dropped"), (2, 9, "done")]
    assert results.reads[1].values[4] == 3


def test_planted_as_run_loses_the_command_after_a_reset(tmp_path):
    path = tmp_path / "as_run.stim"
    path.write_text("FLOW_CMD 5 3\nRESET clk_rx\n# at 5 ps\nFLOW_CMD 7 3\nFLOW_CMD 8 3\n")
    notes = []
    run_cases.plant_as_run(str(path), "reset_command", notes)
    assert path.read_text().splitlines() == ["FLOW_CMD 5 3", "RESET clk_rx", "# at 5 ps", "FLOW_CMD 8 3"]


def settled_loss_line(tmp_path, windows):
    host = Host()
    host.packet(5, 2, bytes(range(200)))
    host.idle(32)
    host.packet(3830, 60, bytes(range(52)))
    host.lines.append(f"# at {LOSS_PS} ps")
    host.lines.append("RX_LOSS 10 51")
    host.rx_recover()
    host.drain()
    sent = tmp_path / "sent.stim"
    sent.write_text(host.text())
    notes = []
    run_cases.settle_outcome(str(sent), str(tmp_path / "settled.stim"), windows, notes)
    lines = (tmp_path / "settled.stim").read_text().splitlines()
    return next(line for line in lines if line.startswith("RX_LOSS")), notes


def test_cell_with_ten_words_is_taken_when_its_window_came_out(tmp_path):
    line, notes = settled_loss_line(tmp_path, [observed(3830, 0, 0, LOSS_PS + 2_000_000)])
    assert line == "RX_LOSS 11 51"
    assert notes == ["cell of flow 3830 with 10 words behind it at the loss: taken, its window came out"]


def test_cell_with_ten_words_is_lost_without_its_window(tmp_path):
    # A window of the flow before the loss is not the cell's.
    line, _ = settled_loss_line(tmp_path, [observed(3830, 0, 0, LOSS_PS - 2_000_000),
                                           observed(5, 0, 1, LOSS_PS + 2_000_000)])
    assert line == "RX_LOSS 9 51"


def timed_command(name):
    """Flow of the command that follows a cell of its own flow, and the model's results."""
    lines = open(os.path.join(run_cases.CASES, f"{name}.stim")).read().splitlines()
    fields = [line.split() for line in lines if line and not line.startswith("#")]
    flow = next(int(line[1]) for previous, line in zip(fields, fields[1:])
                if line[0] == "FLOW_CMD" and previous[0] == "CELL" and previous[1] == line[1])
    stream = io.StringIO()
    write_expected(Normalizer().run(parse("\n".join(lines))), stream)
    return flow, read_results(stream.getvalue())


def test_invalidation_follows_the_window_whose_cell_came_first():
    for name in ("tb_command_after_loss", "tb_command_lane_full"):
        flow, results = timed_command(name)
        windows = [(window.flags, window.tail_length) for window in results.windows[flow]]
        assert windows == [(0x8, 0), (0x8, 64), (0x9, 0)], name


def test_read_counts_the_window_whose_cell_came_first():
    flow, results = timed_command("tb_read_lane_full")
    payload = sum(window.payload_length for window in results.windows[flow][:2])
    (read,) = results.reads
    assert (read.flow, read.status) == (flow, "done")
    assert read.values[4:] == (2, 2, payload)


def test_windows_above_the_limit_are_placed_against_the_loss():
    late = dict(observed(7, 0, 1, LOSS_PS + 11_000_000), latency=11_200_000)
    early = dict(observed(9, 0, 1, LOSS_PS + 4_000_000), latency=5_000_000)
    notes = run_cases.late_windows([late, early], [(LOSS_PS, "LINK_LOSS 0")])
    assert notes == ["1 windows above 10 us after an engine loss, closing cells from -0.20 to -0.20 us of the "
                     "loss, 11.20 to 11.20 us"]
    assert run_cases.late_windows([early], [(LOSS_PS, "LINK_LOSS 0")]) == []
