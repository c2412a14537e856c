import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
import creditloop  # noqa: E402

SHORT = dict(run_ns=400000.0, warmup_ns=100000.0)


def short_model(number, **settings):
    return creditloop.Model(creditloop.SCENARIOS[number], creditloop.Config(**dict(SHORT, **settings)))


# CHARGE AND DERIVED FIGURES
@pytest.mark.parametrize("payload, units", [(0, 4), (44, 4), (112, 4), (172, 4), (173, 5),
                                            (504, 10), (512, 10), (1500, 25), (2016, 33)])
def test_charge(payload, units):
    assert creditloop.charge(payload) == units


def test_charge_covers_largest_window():
    assert creditloop.charge(2016) * creditloop.UNIT_BYTES >= 2100


def test_sram_service_and_bounds():
    assert creditloop.SRAM_CYCLES_PER_WINDOW == 34
    assert creditloop.sram_service_ns() == pytest.approx(364.286, abs=0.001)
    assert creditloop.sram_service_ns(1.0) == pytest.approx(255.0)
    assert creditloop.link_drain_bound_ns(80, 1000.0) == pytest.approx(9106.67, abs=0.01)
    assert creditloop.sram_drain_bound_ns(80, 1000.0) == pytest.approx(8285.71, abs=0.01)
    assert creditloop.link_drain_bound_ns(88, 1000.0) <= creditloop.LATENCY_LIMIT_NS
    assert creditloop.link_drain_bound_ns(89, 1000.0) > creditloop.LATENCY_LIMIT_NS


def test_split_jobs_pay_a_turnaround_only_where_the_direction_changes():
    model = short_model(1, split_jobs=True, sram_efficiency=1.0)
    cycle = creditloop.sram_cycle_ns(1.0)
    assert model.sram_job_ns(False, 0.0) == pytest.approx(16 * cycle)
    assert model.sram_job_ns(False, 16 * cycle) == pytest.approx(16 * cycle)
    assert model.sram_job_ns(True, 32 * cycle) == pytest.approx(17 * cycle)
    assert model.sram_job_ns(False, 49 * cycle) == pytest.approx(17 * cycle)
    assert model.sram_job_ns(True, 67 * cycle) == pytest.approx(16 * cycle)


def test_pulses_are_spaced_and_delayed():
    line = creditloop.PulseLine(500.0)
    for _ in range(10):
        line.request(0.0)
    assert line.collect(499.0) == 0
    assert line.collect(500.0) == 1
    assert line.collect(500.0 + 8 * creditloop.PULSE_NS) == 8
    assert line.collect(1e6) == 1
    assert line.delivered == line.requested == 10


# BALANCE AT IDLE
@pytest.mark.parametrize("links", [1, 2])
@pytest.mark.parametrize("number", sorted(creditloop.SCENARIOS))
def test_every_credit_returns_at_idle(number, links):
    model = short_model(number, links=links)
    model.run()
    assert model.closed
    assert all(window.returned == window.charge for window in model.closed)
    assert model.units_spent == model.units_returned == sum(window.charge for window in model.closed)
    assert model.host_units == model.config.units
    assert model.host_cells == model.handed == creditloop.DEFAULT_HAND_DEPTH
    assert model.pool_used == 0
    cells = sum(window.cells for window in model.closed) + model.errors_sent
    assert model.cell_line.delivered == model.cell_line.requested == cells


def test_new_flows_return_exactly_the_charge():
    model = short_model(2, warm_tails=False)
    model.run()
    first = model.closed[0]
    assert first.tail == 0
    assert first.link_bytes() == 2036
    assert first.returned == first.charge == 33


def test_leaking_unit_return_is_caught():
    with pytest.raises(creditloop.BalanceError, match="window units"):
        short_model(1, leak_units=1).run()


def test_extra_unit_return_is_caught():
    with pytest.raises(creditloop.BalanceError, match="window units"):
        short_model(1, leak_units=-1).run()


def test_leaking_cell_credit_is_caught():
    with pytest.raises(creditloop.BalanceError, match="cell credits"):
        short_model(2, leak_cells=1).run()


# CELL CREDIT LOOP
def test_cell_loop_figures():
    assert creditloop.HAND_TO_PULSE_NS == pytest.approx(44.4, abs=0.1)
    assert creditloop.HOST_SAMPLE_NS == pytest.approx(11.1, abs=0.1)
    assert creditloop.HAND_OVER_NS == pytest.approx(22.2, abs=0.1)
    assert creditloop.cell_loop_ns(500.0) == pytest.approx(941.8, abs=0.1)
    assert creditloop.full_rate_reaction_ns(32) == pytest.approx(1606.2, abs=0.1)
    assert creditloop.full_rate_reaction_ns(16) == pytest.approx(582.2, abs=0.1)


def steps(model, until_ns):
    for slot in range(int(until_ns // creditloop.CELL_NS)):
        now_ns = slot * creditloop.CELL_NS
        model.run_events(now_ns)
        yield now_ns
        model.host_slot(now_ns, True)


def test_host_starts_with_the_handed_slots():
    for depth in (16, 32, 64):
        model = short_model(1, hand_depth=depth)
        assert model.host_cells == model.handed == depth


def test_slot_is_handed_and_credited_only_after_the_take_in():
    model = short_model(2, channels=1)
    model.host_slot(0.0, False)
    assert model.handed == 31 and model.host_cells == 31
    hand_ns = creditloop.CELL_NS + creditloop.DEFAULT_TAKE_IN_NS + creditloop.HAND_OVER_NS
    model.run_events(hand_ns - 0.1)
    assert model.handed == 31 and model.cell_line.requested == 0
    model.run_events(hand_ns + 0.1)
    assert model.handed == 32
    assert model.cell_line.requests == [pytest.approx(hand_ns + creditloop.HAND_TO_PULSE_NS)]


def test_stalled_cell_path_stops_hand_overs_and_the_host():
    stall = (51200.0, 20480.0)
    model = short_model(1, stalls=(stall,))
    counts = {}
    for now_ns in steps(model, 80000.0):
        counts[now_ns] = (model.cell_line.requested, model.host_cells)
    # descriptors taken in just before the stall are still handed over
    settled = stall[0] + 1024.0
    last = stall[0] + stall[1] - creditloop.CELL_NS
    assert counts[settled][0] == counts[last][0]
    assert counts[last][1] == 0
    assert counts[79936.0][0] > counts[last][0]


def test_stalled_run_balances_without_a_cell_lacking_a_slot():
    model = short_model(1, stalls=((150000.0, 20000.0),))
    result = model.run()
    assert result["handed_least"] == 1
    assert result["credit_idle_fraction"] > 0.0
    assert result["path_wait_worst_ns"] == pytest.approx(20000.0, abs=400.0)
    assert model.host_cells == model.handed == creditloop.DEFAULT_HAND_DEPTH


def test_host_ignoring_cell_credits_is_caught():
    with pytest.raises(creditloop.BalanceError, match="finds none of the 32 slots"):
        short_model(1, ignore_cell_credits=True, stalls=((150000.0, 20000.0),)).run()


def test_credit_before_the_take_in_is_caught():
    with pytest.raises(creditloop.BalanceError, match="finds none of the 32 slots"):
        short_model(1, early_credit=True, stalls=((150000.0, 20000.0),)).run()


def test_full_lane_queue_makes_the_cell_path_wait():
    model = short_model(5, lane_queue_windows=1)
    result = model.run()
    assert result["path_waits"] > 0
    assert all(lane.inbound == 0 for lane in model.lanes)
    assert model.host_cells == model.handed == creditloop.DEFAULT_HAND_DEPTH


def test_hand_over_waits_for_a_slot_not_handed():
    model = short_model(2, channels=1, pool_slots=40)
    result = model.run()
    assert result["hand_waits"] > 0
    assert model.pool_peak + creditloop.DEFAULT_HAND_DEPTH > 40
    assert model.host_cells == model.handed == creditloop.DEFAULT_HAND_DEPTH


def test_descriptor_fifo_holds_sixty_four_and_no_more():
    stall = ((150000.0, 20000.0),)
    result = short_model(1, hand_depth=64, stalls=stall).run()
    assert result["descriptor_peak"] == creditloop.DESCRIPTOR_ENTRIES
    with pytest.raises(creditloop.BalanceError, match="descriptors wait"):
        short_model(1, hand_depth=65, stalls=stall).run()


# RATE AND LATENCY
def test_one_link_rate_is_capped_by_the_link():
    result = creditloop.simulate(2, links=1, run_ns=3e6, warmup_ns=1e6)
    ceiling = 600 * 2016 / 2100 * 8 / 1000
    assert result["cell_gbps"] <= ceiling * 1.002
    assert result["cell_gbps"] >= ceiling * 0.98


def test_full_windows_reach_line_rate_on_two_links():
    result = creditloop.simulate(2, links=2, run_ns=3e6, warmup_ns=1e6)
    assert result["cell_gbps"] == pytest.approx(7.0)


@pytest.mark.parametrize("number, links, bound", [
    (2, 1, creditloop.link_drain_bound_ns),
    (3, 1, creditloop.link_drain_bound_ns),
    (5, 2, creditloop.sram_drain_bound_ns),
])
def test_latency_stays_within_bound_with_instant_host(number, links, bound):
    result = creditloop.simulate(number, links=links, reaction_ns=0.0, run_ns=2e6, warmup_ns=0.5e6)
    assert result["worst_ns"] <= bound(creditloop.DEFAULT_UNITS, 1000.0)


# SETTINGS AND COMMAND LINE
def test_pipeline_budget_below_fetch_is_refused():
    with pytest.raises(ValueError, match="pipeline budget"):
        creditloop.Config(pipeline_ns=400.0)


def test_command_line_writes_results(tmp_path):
    out = tmp_path / "results.txt"
    status = creditloop.main(["--scenario", "5", "--links", "1", "--run", "0.4", "--warmup", "0.1",
                              "--out", str(out)])
    text = out.read_text()
    assert status == 0
    assert "host reaction 0.50 us (assumed)" in text
    assert any(line.startswith("5 ") and line.endswith("met") for line in text.splitlines())


# FIGURES OF THE RTL
RTL = dict(ingress_ns=180.0, fetch_ns=480.0, egress_ns=320.0, sram_efficiency=1.0, grant_bytes=2048,
           reaction_ns=0.0, split_jobs=True, channels=16, take_in_ns=116.0)


@pytest.mark.parametrize("number", [1, 3, 5])
def test_rtl_figures_return_every_credit(number):
    model = short_model(number, **RTL)
    model.run()
    assert model.host_units == model.config.units
    assert model.host_cells == creditloop.DEFAULT_HAND_DEPTH
    assert model.table == 0 and not model.write_queue


def test_split_jobs_hold_a_lane_behind_its_write_backs():
    model = short_model(5, **RTL)
    model.run()
    assert all(not lane.writes and lane.held is None for lane in model.lanes)


@pytest.mark.parametrize("setting", [dict(sram_efficiency=0.0), dict(sram_efficiency=1.2), dict(grant_bytes=-1)])
def test_bad_rtl_settings_are_refused(setting):
    with pytest.raises(ValueError):
        creditloop.Config(**setting)


@pytest.mark.parametrize("setting, message", [
    (dict(hand_depth=0), "hand depth"),
    (dict(hand_depth=41, pool_slots=40), "hand depth"),
    (dict(ingress_ns=180.0), "later than the lane entry"),
    (dict(take_in_ns=-1.0), "take-in"),
    (dict(stalls=((0.0, -1.0),)), "stall"),
])
def test_bad_credit_loop_settings_are_refused(setting, message):
    with pytest.raises(ValueError, match=message):
        creditloop.Config(**setting)


def test_command_line_takes_hand_depth_and_stalls(tmp_path):
    out = tmp_path / "results.txt"
    status = creditloop.main(["--scenario", "1", "--links", "2", "--run", "0.4", "--warmup", "0.1",
                              "--hand-depth", "16", "--stall", "200:5", "--out", str(out)])
    text = out.read_text()
    assert status == 0
    assert "HAND_DEPTH 16 of 2340 slots" in text
    assert "5.0 us from 200.0 us" in text
    with pytest.raises(SystemExit):
        creditloop.main(["--stall", "5"])


# ERROR STORMS, FLOW COMMANDS AND BYPASS
STORM = dict(run_ns=1500000.0, warmup_ns=500000.0)


def test_bank_cycles_per_entry():
    assert creditloop.BANK_CYCLES == {
        "window": (34, 18), "bypass": (17, 18), "mark": (0, 0), "command": (0, 18),
        "written": (17, 9), "full command": (34, 18)}
    assert creditloop.INVALIDATE_NS == pytest.approx(44.4, abs=0.1)
    assert creditloop.INVALIDATE_NS < creditloop.CELL_NS


def test_invalidations_leave_q0_four_cycles_apart():
    model = short_model(7)
    lane = model.lanes[0]
    marks = [creditloop.LaneEntry("mark", 0, sequence, 0.0) for sequence in range(3)]
    for mark in marks:
        lane.queue.append(mark)
        lane.unfetched.append(mark)
    model.issue_fetches(lane, 0.0)
    model.dispatch(0.0)
    assert [mark.leave_ns for mark in marks] == [pytest.approx(creditloop.INVALIDATE_NS), None, None]
    model.run_events(10 * creditloop.INVALIDATE_NS)
    assert [mark.leave_ns for mark in marks] == [pytest.approx(n * creditloop.INVALIDATE_NS) for n in (1, 2, 3)]
    assert not lane.queue and lane.contexts == 0
    assert model.bank_busy_ns == {"B": 0.0, "T": 0.0}


def test_storm_keeps_the_latency_limit():
    model = creditloop.Model(creditloop.SCENARIOS[7], creditloop.Config(**STORM))
    result = model.run()
    assert result["errors"] > result["windows"]
    assert result["commands"] > 0
    assert result["all_cell_gbps"] > 2 * result["cell_gbps"]
    assert result["worst_ns"] <= creditloop.LATENCY_LIMIT_NS
    assert creditloop.verdict(result) == "met"
    assert model.host_units == model.config.units
    assert model.host_cells == model.handed == creditloop.DEFAULT_HAND_DEPTH


def test_storm_with_release_10_write_backs_misses_the_limit():
    result = creditloop.simulate(8, **STORM)
    assert result["worst_ns"] > creditloop.LATENCY_LIMIT_NS
    assert creditloop.verdict(result) == "miss latency"


def test_mode_writes_cost_sram_b_nothing():
    plain = creditloop.simulate(5, **STORM)
    commands = creditloop.simulate(9, **STORM)
    full = creditloop.simulate(10, **STORM)
    assert commands["commands"] > 0
    assert commands["worst_ns"] == pytest.approx(plain["worst_ns"])
    assert commands["cell_gbps"] == pytest.approx(plain["cell_gbps"])
    assert commands["bank_t_share"] > 0.6
    assert full["cell_gbps"] < 0.8 * commands["cell_gbps"]
    assert full["worst_ns"] > commands["worst_ns"]


def test_bypass_windows_carry_no_tail_and_return_their_charge():
    model = creditloop.Model(creditloop.SCENARIOS[11], creditloop.Config(run_ns=2e6, warmup_ns=0.5e6))
    result = model.run()
    bypass = [window for window in model.closed if window.kind == "bypass"]
    normal = [window for window in model.closed if window.kind == "window"]
    assert bypass and normal
    assert all(creditloop.bypass_flow(window.flow) for window in bypass)
    assert all(window.tail == 0 and window.link_bytes() == 532 for window in bypass)
    assert all(window.returned == window.charge == 10 for window in bypass)
    assert 0.45 < result["bypass_windows"] / result["windows"] < 0.55
    assert result["cell_gbps"] == pytest.approx(7.0, abs=0.005)
    assert result["worst_ns"] <= creditloop.LATENCY_LIMIT_NS


def test_extended_scenarios_refuse_split_jobs():
    with pytest.raises(ValueError, match="split jobs"):
        short_model(7, **RTL)
