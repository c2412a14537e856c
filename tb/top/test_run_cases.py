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
