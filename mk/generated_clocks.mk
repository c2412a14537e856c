CLOCKS_BUILD = $(BUILD)/clocks
CLOCKS_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: clock-controls clock-controls-test clock-pll-range

# EDGE CLOCK CONTROLS
# STOP of every ECLKSYNCB and RST of every CLKDIVF in the synthesized image
# must come straight from a flip-flop or a constant.
clock-controls: $(FLOW_BUILD)/$(FLOW_TOP).json
	@mkdir -p $(CLOCKS_BUILD)
	$(PYTHON) scripts/flow/clock_controls.py $< | tee $(CLOCKS_BUILD)/clock_controls.txt

clock-controls-test:
	@mkdir -p $(CLOCKS_BUILD)
	$(CLOCKS_PYTHON) -m pytest -q -p no:cacheprovider --junitxml=$(CLOCKS_BUILD)/pytest.xml tests/test_clock_controls.py

# PLL RANGES
# The three PLLs lock on ref_clk at 25 MHz and 100 ppm either side of it.
# The PLL model stops the run on a range error of its own, and the bench
# checks every VCO against the device's 400 to 800 MHz. With +fault the
# reference runs at 20 MHz, where both must fail.
CLOCKS_REF_PERIODS = 40.0 40.004 39.996
CLOCKS_PLL_RTL = rtl/clock_reset.sv rtl/reset_sync.sv rtl/cdc_sync.sv

$(CLOCKS_BUILD)/pll_range/tb: tb/unit/top_pll_range_tb.sv $(CLOCKS_PLL_RTL) $(sort $(wildcard rtl/sim/*.sv))
	@mkdir -p $(dir $@)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -y rtl/sim \
	  --top-module top_pll_range_tb -Mdir $(dir $@)obj -o ../tb $(CLOCKS_PLL_RTL) $< \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

clock-pll-range: $(CLOCKS_BUILD)/pll_range/tb
	@status=0; for period in $(CLOCKS_REF_PERIODS); do \
	  log=$(CLOCKS_BUILD)/pll_range/run_$$period.log; \
	  $< +ref_period=$$period > $$log 2>&1; \
	  grep -E 'VCO|out of range|^FAIL' $$log | sed "s|^|ref_clk $$period ns: |"; \
	  if grep -q 'out of range' $$log || ! grep -qE '^[0-9]+ passed, 0 failed$$' $$log; then \
	    echo "clock-pll-range: ref_clk at $$period ns failed"; status=1; fi; \
	done; \
	$< +fault > $(CLOCKS_BUILD)/pll_range/fault.log 2>&1; \
	if grep -q 'VCO at .* is out of range' $(CLOCKS_BUILD)/pll_range/fault.log \
	   && grep -q '^FAIL core PLL VCO' $(CLOCKS_BUILD)/pll_range/fault.log; then \
	  echo "clock-pll-range: the 20 MHz reference fails the model and the bench"; \
	else echo "clock-pll-range: the 20 MHz reference was not caught"; status=1; fi; \
	exit $$status

CI_TARGETS += clock-controls clock-controls-test clock-pll-range
