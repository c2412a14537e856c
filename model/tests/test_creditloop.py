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
    assert model.host_cells == creditloop.POOL_SLOTS
    assert model.pool_used == 0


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
           reaction_ns=0.0, split_jobs=True, channels=16)


@pytest.mark.parametrize("number", [1, 3, 5])
def test_rtl_figures_return_every_credit(number):
    model = short_model(number, **RTL)
    model.run()
    assert model.host_units == model.config.units
    assert model.host_cells == creditloop.POOL_SLOTS
    assert model.table == 0 and not model.write_queue


def test_split_jobs_hold_a_lane_behind_its_write_backs():
    model = short_model(5, **RTL)
    model.run()
    assert all(not lane.writes and lane.held is None for lane in model.lanes)


@pytest.mark.parametrize("setting", [dict(sram_efficiency=0.0), dict(sram_efficiency=1.2), dict(grant_bytes=-1)])
def test_bad_rtl_settings_are_refused(setting):
    with pytest.raises(ValueError):
        creditloop.Config(**setting)
