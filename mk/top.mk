TOP_BUILD := $(BUILD)/top
TOP_OWNED := rtl/normalizer_top.sv rtl/clock_reset.sv rtl/reset_sync.sv rtl/cdc_sync.sv rtl/cdc_pulse.sv \
  rtl/cdc_fifo.sv rtl/skid_buffer.sv rtl/reg_block.sv rtl/qspi_slave.sv rtl/stat_counters.sv rtl/event_log.sv
TOP_MODELS := $(sort $(wildcard rtl/sim/*.sv))
TOP_RTL := rtl/normalizer_pkg.sv $(filter-out rtl/normalizer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
TOP_SIM := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
TOP_REG_RTL := rtl/normalizer_pkg.sv rtl/reg_block.sv rtl/qspi_slave.sv rtl/stat_counters.sv \
  rtl/event_log.sv rtl/cdc_sync.sv rtl/cdc_pulse.sv rtl/cdc_fifo.sv rtl/skid_buffer.sv rtl/reset_sync.sv
TOP_CLOCK_RTL := rtl/clock_reset.sv rtl/reset_sync.sv rtl/cdc_sync.sv
TOP_LATENCY_RTL := rtl/normalizer_pkg.sv rtl/cdc_sync.sv rtl/cdc_pulse.sv rtl/egress_sched.sv rtl/link_tx.sv

.PHONY: top-lint top-unit top-run-models top-run-xcheck top-run-latency top-run-plants top-synth top-image top-ooc

# The synthesis flow needs BB as a black box, because Yosys knows it only as
# a mapping rule. The line is written here.
$(TOP_BUILD)/bb_blackbox.v:
	@mkdir -p $(dir $@)
	echo '(* blackbox *) module BB(input I, input T, output O, inout B); endmodule' > $@

# LINT
# Every unit of this area alone, each model, then the whole top level with
# the models as primitives. A warning in a file of this area fails, and so
# does any error; warnings in other areas' files are shown only.
TOP_LINT = verilator --lint-only -Wall --timescale 1ns/1ps -Irtl -y rtl/sim --timing
TOP_LINT_CHECK = status=$$?; grep -E '^%(Warning|Error)' $(1) | grep -v 'Exiting due to' \
  | grep -E '^%Error|$(subst $(space),|,$(or $(2),$(TOP_OWNED) $(TOP_MODELS)))' && { cat $(1); exit 1; }; \
  [ $$status -eq 0 ] || grep -q '^%Warning' $(1) || { cat $(1); exit 1; }

space := $(subst ,, )

top-lint:
	@mkdir -p $(TOP_BUILD)/lint
	command -v verilator > /dev/null
	for unit in cdc_sync reset_sync cdc_pulse cdc_fifo qspi_slave; do \
	  $(TOP_LINT) --top-module $$unit $$(echo rtl/$$unit.sv rtl/cdc_sync.sv | tr ' ' '\n' | sort -u) \
	    > $(TOP_BUILD)/lint/$$unit.log 2>&1; \
	  $(call TOP_LINT_CHECK,$(TOP_BUILD)/lint/$$unit.log); done
	$(TOP_LINT) --top-module stat_counters rtl/stat_counters.sv rtl/cdc_sync.sv rtl/reset_sync.sv \
	  > $(TOP_BUILD)/lint/stat_counters.log 2>&1; $(call TOP_LINT_CHECK,$(TOP_BUILD)/lint/stat_counters.log)
	$(TOP_LINT) --top-module event_log rtl/event_log.sv rtl/cdc_sync.sv rtl/reset_sync.sv \
	  > $(TOP_BUILD)/lint/event_log.log 2>&1; $(call TOP_LINT_CHECK,$(TOP_BUILD)/lint/event_log.log)
	$(TOP_LINT) --top-module reg_block $(TOP_REG_RTL) > $(TOP_BUILD)/lint/reg_block.log 2>&1; \
	  $(call TOP_LINT_CHECK,$(TOP_BUILD)/lint/reg_block.log)
	$(TOP_LINT) --top-module clock_reset $(TOP_CLOCK_RTL) > $(TOP_BUILD)/lint/clock_reset.log 2>&1; \
	  $(call TOP_LINT_CHECK,$(TOP_BUILD)/lint/clock_reset.log)
	for model in $(TOP_MODELS); do \
	  $(TOP_LINT) $$model > $(TOP_BUILD)/lint/model.log 2>&1; $(call TOP_LINT_CHECK,$(TOP_BUILD)/lint/model.log); done
	$(TOP_LINT) --top-module normalizer_top $(TOP_RTL) > $(TOP_BUILD)/lint/normalizer_top.log 2>&1; \
	  $(call TOP_LINT_CHECK,$(TOP_BUILD)/lint/normalizer_top.log)
	@echo "top-lint: $$(grep -cE '^%Warning' $(TOP_BUILD)/lint/normalizer_top.log) warnings in other areas' files, see $(TOP_BUILD)/lint/normalizer_top.log"
	if ( $(TOP_LINT) tests/cases/top_lint_bad.sv > $(TOP_BUILD)/lint/bad.log 2>&1; \
	     $(call TOP_LINT_CHECK,$(TOP_BUILD)/lint/bad.log,tests/cases/top_lint_bad.sv) ) > /dev/null; then \
	  echo "top-lint: the warning in tests/cases/top_lint_bad.sv was not caught"; exit 1; fi
	@echo "top-lint: clean, and the bad case fails as it should"

# UNIT TESTBENCHES
# Each runs once as it is, where it must pass, and once with +fault, where
# an injected fault must make it fail.
define TOP_RUN
	$(1) > $(2).log 2>&1 || { cat $(2).log; exit 1; }
	grep -qE '^[0-9]+ passed, 0 failed$$' $(2).log || { cat $(2).log; exit 1; }
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(2).log | sed 's|^|$(notdir $(patsubst %/,%,$(dir $(2)))): |'
	if $(1) +fault > $(2).fault.log 2>&1; then echo "$(2): injected fault not caught"; exit 1; fi
	grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(2).fault.log || { cat $(2).fault.log; exit 1; }
	@echo "$(notdir $(patsubst %/,%,$(dir $(2)))): injected fault caught"
endef

$(TOP_BUILD)/sim/cdc_fifo_%/tb: tb/unit/top_cdc_fifo_tb.sv rtl/cdc_fifo.sv rtl/skid_buffer.sv rtl/cdc_sync.sv
	@mkdir -p $(dir $@)
	$(TOP_SIM) --no-sched-zero-delay -GDEPTH_LOG2=$* --top-module top_cdc_fifo_tb -Mdir $(dir $@)obj -o ../tb \
	  rtl/cdc_sync.sv rtl/cdc_fifo.sv rtl/skid_buffer.sv $< > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

$(TOP_BUILD)/sim/cdc_pulse/tb: tb/unit/top_cdc_pulse_tb.sv rtl/cdc_pulse.sv rtl/cdc_sync.sv
	@mkdir -p $(dir $@)
	$(TOP_SIM) --top-module top_cdc_pulse_tb -Mdir $(dir $@)obj -o ../tb rtl/cdc_sync.sv rtl/cdc_pulse.sv $< \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

$(TOP_BUILD)/sim/primitives/tb: tb/unit/top_primitives_tb.sv $(TOP_MODELS)
	@mkdir -p $(dir $@)
	$(TOP_SIM) --top-module top_primitives_tb -Mdir $(dir $@)obj -o ../tb $(TOP_MODELS) $< \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

$(TOP_BUILD)/sim/reset/tb: tb/unit/top_reset_tb.sv $(TOP_CLOCK_RTL) $(TOP_MODELS)
	@mkdir -p $(dir $@)
	$(TOP_SIM) -y rtl/sim --top-module top_reset_tb -Mdir $(dir $@)obj -o ../tb $(TOP_CLOCK_RTL) $< \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

$(TOP_BUILD)/sim/reg_qspi/tb: tb/unit/reg_qspi_tb.sv $(TOP_REG_RTL)
	@mkdir -p $(dir $@)
	$(TOP_SIM) --top-module reg_qspi_tb -Mdir $(dir $@)obj -o ../tb $(TOP_REG_RTL) $< \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

$(TOP_BUILD)/sim/latency/tb: tb/unit/reg_latency_tb.sv $(TOP_LATENCY_RTL)
	@mkdir -p $(dir $@)
	$(TOP_SIM) --top-module reg_latency_tb -Mdir $(dir $@)obj -o ../tb $(TOP_LATENCY_RTL) $< \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

$(TOP_BUILD)/sim/models/tb.vvp: tb/unit/top_models_tb.sv $(TOP_MODELS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -gassertions -o $@ $(TOP_MODELS) $<

$(TOP_BUILD)/sim/xcheck/tb.vvp: tb/unit/reg_xcheck_tb.sv $(TOP_REG_RTL) $(TOP_CLOCK_RTL) $(TOP_MODELS)
	@mkdir -p $(dir $@)
	iverilog -g2012 -gassertions -o $@ $(sort $(TOP_REG_RTL) $(TOP_CLOCK_RTL)) $(TOP_MODELS) $< 2> $(dir $@)build.log \
	  || { cat $(dir $@)build.log; exit 1; }

TOP_BENCHES := cdc_fifo_2 cdc_fifo_3 cdc_fifo_5 cdc_pulse primitives reset reg_qspi

top-unit: $(addprefix top-run-,$(TOP_BENCHES)) top-run-models top-run-xcheck top-run-latency top-run-plants

top-run-%: $(TOP_BUILD)/sim/%/tb
	$(call TOP_RUN,$<,$(TOP_BUILD)/sim/$*/run)

top-run-models: $(TOP_BUILD)/sim/models/tb.vvp
	$(call TOP_RUN,vvp -n $<,$(TOP_BUILD)/sim/models/run)

top-run-xcheck: $(TOP_BUILD)/sim/xcheck/tb.vvp
	$(call TOP_RUN,vvp -n $<,$(TOP_BUILD)/sim/xcheck/run)

# The latency bench's fault moves every expected value by one step, so
# every one of its checks must fail.
top-run-latency: $(TOP_BUILD)/sim/latency/tb
	$(call TOP_RUN,$<,$(TOP_BUILD)/sim/latency/run)
	grep -qE '^0 passed, [1-9][0-9]* failed$$' $(TOP_BUILD)/sim/latency/run.fault.log \
	  || { grep -E 'passed|FAIL' $(TOP_BUILD)/sim/latency/run.fault.log | tail -5; exit 1; }
	@echo "latency: every check fails under the fault"

# Each planted expected value in the register bench must fail its own check:
# tag, then words from the name of the check. The reset bench's planted
# release edge must fail its release check.
TOP_PLANTS := underrun:link%underruns%0x0117 latency:latency%maximum%of%both clear:latency%maximum%cleared \
  cut:latency%read%cut full:latency%maximum%at%full lost:0x0116%reads%no unlisted:statistics%address%after \
  last:last%statistics%address first:ID%in%the%first%cycle blank:counter%read%during%the%clear \
  version:VERSION%of%release commands:flow%commands%1%to%3 tag:no%read%accepted answer:answer%of%read%1 \
  stale:answer%with%the%previous%tag pick:answer%registers%kept busy_count:write%while%a%read%waits \
  held:read%after%a%clk_reg%reset%takes old:old%answer%dropped lane:answer%taken%from%the%lane \
  kept:clk_reg%reset%keeps%the%tag drop:answer%of%a%read%before%the%clk_reg%reset \
  abort:clk_core%reset%aborts%the%read aborted:aborted%read wrap:tag%wraps board:first%read%after%reset_n \
  bypass:bypass%and%mode%counters step:done%shows%as%busy%clears

top-run-plants: $(TOP_BUILD)/sim/reg_qspi/tb $(TOP_BUILD)/sim/reset/tb
	if $(TOP_BUILD)/sim/reset/tb +bad=cycle > $(TOP_BUILD)/sim/reset/plant_cycle.log 2>&1; then \
	  echo "reset: planted release edge not caught"; exit 1; fi
	grep -q '^FAIL every reset released on its edge' $(TOP_BUILD)/sim/reset/plant_cycle.log \
	  || { echo "reset: planted release edge did not fail its check"; exit 1; }
	@echo "reset: planted release edge fails 'every reset released on its edge'"
	for plant in $(TOP_PLANTS); do \
	  tag=$${plant%%:*}; name=$$(echo $${plant#*:} | tr % ' '); \
	  if $< +bad=$$tag > $(TOP_BUILD)/sim/reg_qspi/plant_$$tag.log 2>&1; then \
	    echo "reg_qspi: planted $$tag value not caught"; exit 1; fi; \
	  grep -q "^FAIL .*$$name" $(TOP_BUILD)/sim/reg_qspi/plant_$$tag.log \
	    || { echo "reg_qspi: planted $$tag value did not fail '$$name'"; exit 1; }; \
	  echo "reg_qspi: planted $$tag value fails '$$name'"; done

# SYNTHESIS
# The register block must map its counters and event log to exactly three
# DP16KD, the clock unit must keep its three PLLs and its edge clock cells,
# and the crossing FIFO must use LUT RAM only. A statistics report with the
# counters in LUT RAM must fail the same count.
TOP_SYNTH = yosys -q -l $(TOP_BUILD)/synth/$(1).log -p "read_slang -v $(TOP_CELLS) $(2) --top $(1)" \
  -p "synth_ecp5 -nowidelut -top $(1) -json $(TOP_BUILD)/synth/$(1).json" \
  -p "tee -q -o $(TOP_BUILD)/synth/$(1).stat stat"
TOP_COUNT = awk '$$2 == "$(2)" {n = $$1} END {print n + 0}' $(TOP_BUILD)/synth/$(1).stat

top-synth:
	@mkdir -p $(TOP_BUILD)/synth
	$(call TOP_SYNTH,reg_block,$(TOP_REG_RTL))
	$(call TOP_SYNTH,clock_reset,$(TOP_CLOCK_RTL))
	$(call TOP_SYNTH,cdc_fifo,rtl/cdc_fifo.sv rtl/skid_buffer.sv rtl/cdc_sync.sv)
	test "$$($(call TOP_COUNT,reg_block,DP16KD))" -eq 3
	test "$$($(call TOP_COUNT,clock_reset,EHXPLLL))" -eq 3
	test "$$($(call TOP_COUNT,clock_reset,ECLKSYNCB))" -eq 1
	test "$$($(call TOP_COUNT,clock_reset,CLKDIVF))" -eq 1
	test "$$($(call TOP_COUNT,cdc_fifo,DP16KD))" -eq 0
	test "$$($(call TOP_COUNT,cdc_fifo,TRELLIS_DPR16X4))" -gt 0
	cp tests/cases/top_synth_bad.stat $(TOP_BUILD)/synth/bad.stat
	! test "$$($(call TOP_COUNT,bad,DP16KD))" -eq 3
	@for unit in reg_block clock_reset cdc_fifo; do \
	  echo "top-synth: $$unit LUT4 $$($(call TOP_COUNT,$$unit,LUT4)) CCU2C $$($(call TOP_COUNT,$$unit,CCU2C))" \
	       "FF $$($(call TOP_COUNT,$$unit,TRELLIS_FF)) DP16KD $$($(call TOP_COUNT,$$unit,DP16KD))" \
	       "DPR16X4 $$($(call TOP_COUNT,$$unit,TRELLIS_DPR16X4))"; done

# WHOLE IMAGE
# Elaborates and synthesizes the top level with every unit, and packs it
# with the constraints, which checks every port's pin and the clock cells.
# Run outside CI; the release flow has its own synthesis.
top-image: $(TOP_BUILD)/bb_blackbox.v $(DP16KD_BLACKBOX)
	@mkdir -p $(TOP_BUILD)/image
	yosys -q -l $(TOP_BUILD)/image/yosys.log \
	  -p "read_slang -v $(TOP_CELLS) -v $(DP16KD_BLACKBOX) -v $(TOP_BUILD)/bb_blackbox.v $(TOP_RTL) --top normalizer_top" \
	  -p "synth_ecp5 -nowidelut -top normalizer_top -json $(TOP_BUILD)/image/normalizer_top.json" \
	  -p "tee -q -o $(TOP_BUILD)/image/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/normalizer.lpf \
	  --json $(TOP_BUILD)/image/normalizer_top.json --pack-only --log $(TOP_BUILD)/image/pack.log -q
	grep -E 'EHXPLLL|ECLKSYNCB|ECLKBRIDGECS|CLKDIVF|TRELLIS_IO|DP16KD|TRELLIS_COMB' $(TOP_BUILD)/image/pack.log | tail -8

# OUT-OF-CONTEXT TIMING
# Each clock a third faster than its own. Run outside CI.
define TOP_CLOCKS_REG
ctx.addClock("clk_reg", 67)
ctx.addClock("clk_core", 120)
ctx.addClock("clk_rx", 167)
ctx.addClock("clk_tx", 200)
endef

define TOP_CLOCKS_CLOCK
ctx.addClock("ref_clk", 33.3)
ctx.addClock("clk_rx", 167)
endef

TOP_OOC = nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
  --json $(TOP_BUILD)/synth/$(1).json --pre-pack $(TOP_BUILD)/ooc/$(1).py --log $(TOP_BUILD)/ooc/$(1).log -q

top-ooc: top-synth
	$(shell mkdir -p $(TOP_BUILD)/ooc)$(file >$(TOP_BUILD)/ooc/reg_block.py,$(TOP_CLOCKS_REG))
	$(file >$(TOP_BUILD)/ooc/clock_reset.py,$(TOP_CLOCKS_CLOCK))
	$(call TOP_OOC,reg_block) & $(call TOP_OOC,clock_reset) & wait
	grep -hE 'Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:' $(TOP_BUILD)/ooc/reg_block.log \
	  $(TOP_BUILD)/ooc/clock_reset.log | sort -u
	! grep -q 'FAIL at' $(TOP_BUILD)/ooc/reg_block.log $(TOP_BUILD)/ooc/clock_reset.log

CI_TARGETS += top-lint top-unit top-synth
