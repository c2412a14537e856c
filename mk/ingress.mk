INGRESS_BUILD := $(BUILD)/ingress
INGRESS_CORE_RTL := rtl/normalizer_pkg.sv rtl/cdc_sync.sv rtl/skid_buffer.sv rtl/ingress_fifo.sv rtl/ingress_slots.sv \
  rtl/ingress_monitor.sv rtl/ingress_core.sv
INGRESS_RX_RTL := rtl/normalizer_pkg.sv rtl/cdc_sync.sv rtl/cdc_fifo.sv rtl/skid_buffer.sv rtl/ingress_phy.sv \
  rtl/ingress_align.sv rtl/ingress_parser.sv rtl/ingress_rx.sv
INGRESS_POOL_RTL := rtl/normalizer_pkg.sv rtl/page_pool.sv
INGRESS_PRIMITIVES := rtl/sim/DELAYF.sv rtl/sim/IDDRX2F.sv rtl/sim/CLKDIVF.sv rtl/sim/ECLKSYNCB.sv
INGRESS_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
INGRESS_JOBS ?= 8

# Static variables in procedural blocks are an error, because a declaration
# with an initializer would then run only once.
INGRESS_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
  -Werror-IMPLICITSTATIC --build-jobs $(INGRESS_JOBS)

INGRESS_PATH_RTL := rtl/normalizer_pkg.sv rtl/reset_sync.sv rtl/cdc_sync.sv rtl/cdc_fifo.sv rtl/skid_buffer.sv \
  rtl/ingress_fifo.sv rtl/ingress_slots.sv rtl/ingress_monitor.sv rtl/ingress_core.sv rtl/ingress_phy.sv \
  rtl/ingress_align.sv rtl/ingress_parser.sv rtl/ingress_rx.sv rtl/page_pool.sv

.PHONY: ingress-lint ingress-test ingress-synth ingress-timing ingress-dp16kd-check-fails \
  ingress-test-core ingress-test-rx ingress-test-pool ingress-test-path ingress-test-faults

# LINT
# The package holds sizes that one unit alone does not use, and the
# primitive models belong to their owner.
ingress-lint:
	@mkdir -p $(INGRESS_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*normalizer_pkg.sv"\nlint_off -file "*rtl/sim/*"\n' \
	  > $(INGRESS_BUILD)/lint.vlt
	verilator --lint-only -Wall --top-module ingress_core $(INGRESS_BUILD)/lint.vlt $(INGRESS_CORE_RTL)
	verilator --lint-only -Wall -Wno-ZERODLY --timing --timescale 1ns/1ps --top-module ingress_rx \
	  $(INGRESS_BUILD)/lint.vlt $(INGRESS_RX_RTL) $(INGRESS_PRIMITIVES)
	verilator --lint-only -Wall --top-module page_pool $(INGRESS_BUILD)/lint.vlt $(INGRESS_POOL_RTL)
	@echo "ingress-lint: ingress_core, ingress_rx and page_pool lint-clean"

# UNIT TESTBENCHES
$(INGRESS_BUILD)/core_tb/ingress_core_tb: $(INGRESS_CORE_RTL) tb/unit/ingress_core_tb.sv
	@mkdir -p $(INGRESS_BUILD)
	$(INGRESS_VERILATOR) --top-module ingress_core_tb -Mdir $(INGRESS_BUILD)/core_tb -o ingress_core_tb \
	  $^ > $(INGRESS_BUILD)/core_tb.build.log 2>&1 || (tail -20 $(INGRESS_BUILD)/core_tb.build.log; exit 1)

$(INGRESS_BUILD)/rx_tb/ingress_rx_tb: $(INGRESS_PRIMITIVES) $(INGRESS_RX_RTL) tb/unit/ingress_rx_tb.sv
	@mkdir -p $(INGRESS_BUILD)
	$(INGRESS_VERILATOR) --top-module ingress_rx_tb -Mdir $(INGRESS_BUILD)/rx_tb -o ingress_rx_tb \
	  $^ > $(INGRESS_BUILD)/rx_tb.build.log 2>&1 || (tail -20 $(INGRESS_BUILD)/rx_tb.build.log; exit 1)

$(INGRESS_BUILD)/pool_tb/page_pool_tb: $(INGRESS_POOL_RTL) tb/unit/page_pool_tb.sv
	@mkdir -p $(INGRESS_BUILD)
	$(INGRESS_VERILATOR) --top-module page_pool_tb -Mdir $(INGRESS_BUILD)/pool_tb -o page_pool_tb \
	  $^ > $(INGRESS_BUILD)/pool_tb.build.log 2>&1 || (tail -20 $(INGRESS_BUILD)/pool_tb.build.log; exit 1)

$(INGRESS_BUILD)/path_tb/ingress_path_tb: $(INGRESS_PRIMITIVES) $(INGRESS_PATH_RTL) tb/unit/ingress_path_tb.sv
	@mkdir -p $(INGRESS_BUILD)
	$(INGRESS_VERILATOR) --top-module ingress_path_tb -Mdir $(INGRESS_BUILD)/path_tb -o ingress_path_tb \
	  $^ > $(INGRESS_BUILD)/path_tb.build.log 2>&1 || (tail -20 $(INGRESS_BUILD)/path_tb.build.log; exit 1)

# Each run must end with its 'N passed, 0 failed' line.
define ingress_run
	$(1) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(3) || { echo "$(3): no clean result line"; exit 1; }
	@grep -E '^[0-9]+ passed' $(3) | sed 's|^|$(notdir $(3)): |'
endef

# Each fault run must end with failed checks and a non-zero exit.
define ingress_expect_failure
	if $(1) $(2) > $(3) 2>&1; then echo "$(3): fault not caught"; exit 1; fi
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(3) || { echo "$(3): no failed checks"; exit 1; }
	@echo "$(notdir $(3)): fault caught"
endef

ingress-test-core: $(INGRESS_BUILD)/core_tb/ingress_core_tb
	$(call ingress_run,$<,+seed=1,$(INGRESS_BUILD)/core_seed1.log)
	$(call ingress_run,$<,+seed=2,$(INGRESS_BUILD)/core_seed2.log)

# Pairs skewed within one UI of the clock, and a wider spread around the
# frame pair that needs word delays of zero and two nibbles.
ingress-test-rx: $(INGRESS_BUILD)/rx_tb/ingress_rx_tb
	$(call ingress_run,$<,+seed=1,$(INGRESS_BUILD)/rx_seed1.log)
	$(call ingress_run,$<,+seed=2,$(INGRESS_BUILD)/rx_seed2.log)
	$(call ingress_run,$<,+seed=5 +skew_ui=2,$(INGRESS_BUILD)/rx_wide.log)

ingress-test-pool: $(INGRESS_BUILD)/pool_tb/page_pool_tb
	$(call ingress_run,$<,+seed=1,$(INGRESS_BUILD)/pool_seed1.log)

# Receiver, core and pool together through the crossing FIFOs, with a loss
# of the forwarded clock and a receiver reset between bursts of traffic.
ingress-test-path: $(INGRESS_BUILD)/path_tb/ingress_path_tb
	$(call ingress_run,$<,+seed=1,$(INGRESS_BUILD)/path_seed1.log)

ingress-test-faults: $(INGRESS_BUILD)/core_tb/ingress_core_tb $(INGRESS_BUILD)/rx_tb/ingress_rx_tb \
  $(INGRESS_BUILD)/pool_tb/page_pool_tb $(INGRESS_BUILD)/path_tb/ingress_path_tb
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=1,$(INGRESS_BUILD)/core_fault1.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=2,$(INGRESS_BUILD)/core_fault2.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=3,$(INGRESS_BUILD)/core_fault3.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=4,$(INGRESS_BUILD)/core_fault4.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=5,$(INGRESS_BUILD)/core_fault5.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=6,$(INGRESS_BUILD)/core_fault6.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=7,$(INGRESS_BUILD)/core_fault7.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=8,$(INGRESS_BUILD)/core_fault8.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=9,$(INGRESS_BUILD)/core_fault9.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=10,$(INGRESS_BUILD)/core_fault10.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=11,$(INGRESS_BUILD)/core_fault11.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/core_tb/ingress_core_tb,+fault=12,$(INGRESS_BUILD)/core_fault12.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/rx_tb/ingress_rx_tb,+fault=1,$(INGRESS_BUILD)/rx_fault1.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/pool_tb/page_pool_tb,+fault=1,$(INGRESS_BUILD)/pool_fault1.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/path_tb/ingress_path_tb,+fault=1,$(INGRESS_BUILD)/path_fault1.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/path_tb/ingress_path_tb,+fault=2,$(INGRESS_BUILD)/path_fault2.log)
	$(call ingress_expect_failure,$(INGRESS_BUILD)/path_tb/ingress_path_tb,+fault=3,$(INGRESS_BUILD)/path_fault3.log)

ingress-test: ingress-test-core ingress-test-rx ingress-test-pool ingress-test-path ingress-test-faults

# SYNTHESIS COUNTS
# The core maps its chain RAM to three DP16KD and its channel table to two,
# the receiver one for its 64-entry descriptor FIFO, and the pool exactly 64.
define ingress_check_dp16kd
	awk -v want=$(2) '/DP16KD$$/ { found += $$1 } END { if (found + 0 != want) { \
	  printf "%s: %d DP16KD, expected %d\n", FILENAME, found, want; exit 1 } }' $(1)
endef

$(INGRESS_BUILD)/synth/ingress_core.stat: $(INGRESS_CORE_RTL)
	@mkdir -p $(dir $@)
	yosys -q -l $(INGRESS_BUILD)/synth/ingress_core.log \
	  -p "read_slang $(INGRESS_CORE_RTL) --top ingress_core" \
	  -p "synth_ecp5 -top ingress_core -nowidelut" \
	  -p "tee -o $@ stat"

$(INGRESS_BUILD)/synth/ingress_rx.stat: $(INGRESS_RX_RTL)
	@mkdir -p $(dir $@)
	yosys -q -l $(INGRESS_BUILD)/synth/ingress_rx.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v" \
	  -p "read_slang -v $(INGRESS_CELLS) $(INGRESS_RX_RTL) --top ingress_rx" \
	  -p "synth_ecp5 -top ingress_rx -nowidelut" \
	  -p "tee -o $@ stat"

$(INGRESS_BUILD)/synth/page_pool.stat: $(INGRESS_POOL_RTL)
	@mkdir -p $(dir $@)
	yosys -q -l $(INGRESS_BUILD)/synth/page_pool.log \
	  -p "read_slang $(INGRESS_POOL_RTL) --top page_pool" \
	  -p "synth_ecp5 -top page_pool -nowidelut" \
	  -p "tee -o $@ stat"

INGRESS_SYNTH_UNITS := ingress_core ingress_rx page_pool

ingress-synth: $(foreach unit,$(INGRESS_SYNTH_UNITS),$(INGRESS_BUILD)/synth/$(unit).stat) ingress-dp16kd-check-fails
	$(call ingress_check_dp16kd,$(INGRESS_BUILD)/synth/ingress_core.stat,5)
	$(call ingress_check_dp16kd,$(INGRESS_BUILD)/synth/ingress_rx.stat,1)
	$(call ingress_check_dp16kd,$(INGRESS_BUILD)/synth/page_pool.stat,64)
	@for unit in $(INGRESS_SYNTH_UNITS); do \
	  awk -v unit=$$unit '/LUT4$$/ { lut = $$1 } /TRELLIS_FF$$/ { ff = $$1 } /CCU2C$$/ { carry = $$1 } \
	    /TRELLIS_DPR16X4$$/ { ram = $$1 } /DP16KD$$/ { ebr = $$1 } \
	    END { printf "%-13s %6d LUT4 %5d CCU2C %5d DPR16X4 %5d FF %2d DP16KD\n", unit, lut, carry, ram, ff, ebr }' \
	    $(INGRESS_BUILD)/synth/$$unit.stat; \
	done

# The count check must reject a pool with a DP16KD too few.
ingress-dp16kd-check-fails:
	if $(call ingress_check_dp16kd,tests/cases/ingress_dp16kd_bad.stat,64); then \
	  echo "ingress-dp16kd-check-fails: bad count accepted"; exit 1; fi
	@echo "ingress-dp16kd-check-fails: bad count rejected"

# OUT-OF-CONTEXT TIMING
# Clocks a third faster than their own. The receiver's I/O and clock
# primitives cannot be placed out of context, so they are removed and the
# nets they drove (clk_rx and the deserialized nibbles) become inputs; the
# delay controls they took become outputs.
ingress_clocks = $(if $(filter ingress_core,$(1)),clk_core:120,clk_rx:167 clk_core:120)

$(INGRESS_BUILD)/ooc/ingress_core.json: $(INGRESS_CORE_RTL)
	@mkdir -p $(dir $@)
	yosys -q -l $(INGRESS_BUILD)/ooc/ingress_core.yosys.log \
	  -p "read_slang $(INGRESS_CORE_RTL) --top ingress_core" \
	  -p "synth_ecp5 -top ingress_core -nowidelut" \
	  -p "delete t:TRELLIS_IO; opt_clean" \
	  -p "write_json $@"

$(INGRESS_BUILD)/ooc/ingress_rx.json: $(INGRESS_RX_RTL)
	@mkdir -p $(dir $@)
	yosys -q -l $(INGRESS_BUILD)/ooc/ingress_rx.yosys.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v" \
	  -p "read_slang -v $(INGRESS_CELLS) $(INGRESS_RX_RTL) --top ingress_rx" \
	  -p "synth_ecp5 -top ingress_rx -nowidelut" \
	  -p "delete t:IDDRX2F t:DELAYF t:ECLKSYNCB t:CLKDIVF t:TRELLIS_IO" \
	  -p "expose -input w:nibble w:clk_rx" \
	  -p "expose w:delay_load_n w:delay_move w:delay_direction" \
	  -p "opt_clean" \
	  -p "write_json $@"

$(INGRESS_BUILD)/ooc/page_pool.json: $(INGRESS_POOL_RTL)
	@mkdir -p $(dir $@)
	yosys -q -l $(INGRESS_BUILD)/ooc/page_pool.yosys.log \
	  -p "read_slang $(INGRESS_POOL_RTL) --top page_pool" \
	  -p "synth_ecp5 -top page_pool -nowidelut" \
	  -p "delete t:TRELLIS_IO; opt_clean" \
	  -p "write_json $@"

$(INGRESS_BUILD)/ooc/%.log: $(INGRESS_BUILD)/ooc/%.json
	printf '' > $(INGRESS_BUILD)/ooc/$*.clocks.py
	for clock in $(call ingress_clocks,$*); do \
	  printf 'ctx.addClock("%s", %s)\n' $${clock%%:*} $${clock##*:} >> $(INGRESS_BUILD)/ooc/$*.clocks.py; \
	done
	-nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
	  --pre-pack $(INGRESS_BUILD)/ooc/$*.clocks.py --json $< \
	  --report $(INGRESS_BUILD)/ooc/$*.report.json --log $@ > /dev/null 2>&1

# The routed figures are the last line per clock of each log.
ingress-timing: $(foreach unit,$(INGRESS_SYNTH_UNITS),$(INGRESS_BUILD)/ooc/$(unit).log)
	@failed=0; for unit in $(INGRESS_SYNTH_UNITS); do \
	  clocks=$$(grep -c addClock $(INGRESS_BUILD)/ooc/$$unit.clocks.py); \
	  grep 'Max frequency for clock' $(INGRESS_BUILD)/ooc/$$unit.log | tail -n $$clocks > $(INGRESS_BUILD)/ooc/$$unit.fmax; \
	  test $$(wc -l < $(INGRESS_BUILD)/ooc/$$unit.fmax) -eq $$clocks || { echo "$$unit: no timing result"; failed=1; }; \
	  sed "s/^/$$unit: /" $(INGRESS_BUILD)/ooc/$$unit.fmax; \
	  grep -E 'TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:' $(INGRESS_BUILD)/ooc/$$unit.log | head -4 | sed "s/^/$$unit: /"; \
	  if grep -q 'FAIL at' $(INGRESS_BUILD)/ooc/$$unit.fmax; then failed=1; fi; \
	done; test $$failed -eq 0

CI_TARGETS += ingress-lint ingress-test ingress-synth
