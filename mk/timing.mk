TIMING_BUILD = $(BUILD)/timing
TIMING_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: hold-planted timing-summary-test io-budget

# PLANTED HOLD VIOLATION
# nextpnr prints a hold count only when it finds a violation, so the
# summary's hold figure is seen to fail on a design that has one. nextpnr
# itself must fail the run too.
hold-planted:
	@mkdir -p $(TIMING_BUILD)/hold
	yosys -q -l $(TIMING_BUILD)/hold/yosys.log -p "read_slang tests/cases/hold_lag.sv --top hold_lag" \
	  -p "synth_ecp5 -top hold_lag -json $(TIMING_BUILD)/hold/hold_lag.json"
	if nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf tests/cases/hold_lag.lpf \
	  --json $(TIMING_BUILD)/hold/hold_lag.json --log $(TIMING_BUILD)/hold/nextpnr.log > /dev/null 2>&1; then \
	  echo "hold-planted: nextpnr passed the planted violation"; exit 1; fi
	grep -q '^Info: 1 Hold/min time violations' $(TIMING_BUILD)/hold/nextpnr.log || \
	  { tail -30 $(TIMING_BUILD)/hold/nextpnr.log; echo "hold-planted: nextpnr reported no hold violation"; exit 1; }
	if $(PYTHON) scripts/flow/timing_summary.py --clocks '' $(TIMING_BUILD)/hold > $(TIMING_BUILD)/hold/summary.txt; then \
	  cat $(TIMING_BUILD)/hold/summary.txt; echo "hold-planted: timing_summary.py accepted the violation"; exit 1; fi
	cat $(TIMING_BUILD)/hold/summary.txt
	grep -q 'FAIL 1 hold violations' $(TIMING_BUILD)/hold/summary.txt || \
	  { echo "hold-planted: timing_summary.py failed for another reason"; exit 1; }
	@echo "hold-planted: the planted violation fails nextpnr and the summary"

# SUMMARY TESTS
timing-summary-test:
	@mkdir -p $(TIMING_BUILD)
	$(TIMING_PYTHON) -m pytest -q -p no:cacheprovider --junitxml=$(TIMING_BUILD)/pytest.xml tests/test_timing_summary.py \
	  tests/test_crossings.py tests/test_io_budget.py tests/test_unit_utilization.py tests/test_release_record.py

# I/O TIMING BUDGET
# Device figures and margins of the specification's interface timing budgets,
# read from a routed image. IO_ROUTED can name the routed json of any run.
IO_ROUTED ?= $(FLOW_BUILD)/seed$(SEED)/routed.json

io-budget:
	@mkdir -p $(TIMING_BUILD)
	IO_PATHS=$(TIMING_BUILD)/io_paths.txt nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(IO_ROUTED) \
	  --run scripts/flow/io_paths.py --log $(TIMING_BUILD)/io_paths.log
	$(PYTHON) scripts/flow/io_budget.py $(TIMING_BUILD)/io_paths.txt

CI_TARGETS += hold-planted timing-summary-test
