EGRESS_BUILD := $(BUILD)/egress
EGRESS_RTL := rtl/normalizer_pkg.sv rtl/cdc_sync.sv rtl/cdc_pulse.sv rtl/cdc_fifo.sv rtl/skid_buffer.sv \
  rtl/sram_clear.sv rtl/reset_sync.sv rtl/sram_phy.sv rtl/sram_ctrl.sv rtl/egress_sched.sv rtl/link_tx.sv \
  rtl/link_phy.sv rtl/link_monitor.sv rtl/credit_port.sv
EGRESS_PRIMITIVES := rtl/sim/BB.sv rtl/sim/ODDRX1F.sv rtl/sim/ODDRX2F.sv rtl/sim/DELAYF.sv
EGRESS_IVERILOG := iverilog -g2012 -gassertions
EGRESS_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: egress-lint egress-test egress-synth egress-timing egress-dp16kd-check-fails \
  egress-fifo-read-clock fifo-read-clock-check-fails \
  egress-test-sram egress-test-sram-clear egress-test-sram-fault egress-test-sram-turnaround-fault \
  egress-test-links egress-test-links-fault egress-test-links-bypass-plants egress-test-links-ram \
  egress-test-links-ram-fault egress-test-monitor egress-test-monitor-fault \
  egress-test-credit egress-test-credit-fault egress-test-credit-over-grant

# LINT
# The package holds sizes that one unit alone does not use, and the
# simulation models of the I/O primitives are linted by their owner; the
# DELAYF model's run-time delay is the only ZERODLY source.
egress-lint:
	@mkdir -p $(EGRESS_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*normalizer_pkg.sv"\nlint_off -file "*rtl/sim/*"\n' \
	  > $(EGRESS_BUILD)/lint.vlt
	for top in sram_ctrl egress_sched link_tx link_phy link_monitor credit_port; do \
	  verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ns/1ps --top-module $$top \
	    $(EGRESS_BUILD)/lint.vlt $(EGRESS_RTL) $(EGRESS_PRIMITIVES) || exit 1; \
	done
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ns/1ps --top-module sram_ctrl -GCLEAR=1 \
	  $(EGRESS_BUILD)/lint.vlt $(EGRESS_RTL) $(EGRESS_PRIMITIVES)
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ns/1ps --top-module sram_ctrl -GCLEAR=1 \
	  -GCLEAR_WORDS_LOG2=12 $(EGRESS_BUILD)/lint.vlt $(EGRESS_RTL) $(EGRESS_PRIMITIVES)
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ns/1ps --top-module sram_ctrl -GCLEAR=1 \
	  -GWRITE_READ_IDLE=0 -GREAD_WRITE_IDLE=2 $(EGRESS_BUILD)/lint.vlt $(EGRESS_RTL) $(EGRESS_PRIMITIVES)
	@echo "egress-lint: 9 configurations lint-clean"

# UNIT TESTBENCHES
$(EGRESS_BUILD)/sram_ctrl_tb.vvp: $(EGRESS_RTL) $(EGRESS_PRIMITIVES) rtl/sim/zbt_sram.sv \
  tb/unit/sram_pins_tb.sv tb/unit/sram_ctrl_tb.sv
	@mkdir -p $(EGRESS_BUILD)
	$(EGRESS_IVERILOG) -s sram_ctrl_tb -o $@ $^

# The controller without one of its turnaround cycles, as it was before
# they were added
$(EGRESS_BUILD)/sram_ctrl_tb_%_0.vvp: $(EGRESS_RTL) $(EGRESS_PRIMITIVES) rtl/sim/zbt_sram.sv \
  tb/unit/sram_pins_tb.sv tb/unit/sram_ctrl_tb.sv
	@mkdir -p $(EGRESS_BUILD)
	$(EGRESS_IVERILOG) -s sram_ctrl_tb -Psram_ctrl_tb.$*=0 -o $@ $^

$(EGRESS_BUILD)/egress_links_tb.vvp: $(EGRESS_RTL) rtl/sim/ODDRX2F.sv tb/unit/egress_links_tb.sv
	@mkdir -p $(EGRESS_BUILD)
	$(EGRESS_IVERILOG) -s egress_links_tb -o $@ $^

# The same bench with the link FIFOs built from DP16KD instances, as
# synthesis sees them, on the block RAM model of the netlist run. The fault
# build reads one RAM of link 0 through a 9-bit port.
EGRESS_RAM_FILES = $(EGRESS_RTL) rtl/sim/ODDRX2F.sv tb/verif/dp16kd_model.sv tb/unit/egress_links_tb.sv

$(EGRESS_BUILD)/egress_links_ram_tb.vvp: $(EGRESS_RAM_FILES)
	@mkdir -p $(EGRESS_BUILD)
	$(EGRESS_IVERILOG) -DSYNTHESIS -s egress_links_tb -o $@ $^ 2> $(EGRESS_BUILD)/egress_links_ram_tb.build.log

$(EGRESS_BUILD)/egress_links_ram_narrow.vvp: $(EGRESS_RAM_FILES) tests/cases/egress_ram_narrow.sv
	@mkdir -p $(EGRESS_BUILD)
	$(EGRESS_IVERILOG) -DSYNTHESIS -s egress_links_tb -s egress_ram_narrow -o $@ $^ \
	  2> $(EGRESS_BUILD)/egress_links_ram_narrow.build.log

$(EGRESS_BUILD)/link_monitor_tb.vvp: rtl/cdc_sync.sv rtl/link_monitor.sv tb/unit/link_monitor_tb.sv
	@mkdir -p $(EGRESS_BUILD)
	$(EGRESS_IVERILOG) -s link_monitor_tb -o $@ $^

$(EGRESS_BUILD)/credit_port_tb.vvp: rtl/normalizer_pkg.sv rtl/cdc_sync.sv rtl/credit_port.sv \
  tb/unit/credit_port_tb.sv
	@mkdir -p $(EGRESS_BUILD)
	$(EGRESS_IVERILOG) -s credit_port_tb -o $@ $^

# The traffic runs jump the 7.9 ms clear to its last words; the clear run
# does the whole clear and stops.
egress-test-sram: $(EGRESS_BUILD)/sram_ctrl_tb.vvp
	vvp -n $< +short_clear | tee $(EGRESS_BUILD)/sram_ctrl_tb.log | tail -6

egress-test-sram-clear: $(EGRESS_BUILD)/sram_ctrl_tb.vvp
	vvp -n $< +clear_only | tee $(EGRESS_BUILD)/sram_ctrl_clear.log | tail -3

egress-test-links: $(EGRESS_BUILD)/egress_links_tb.vvp
	vvp -n $< | tee $(EGRESS_BUILD)/egress_links_tb.log | tail -5

egress-test-links-ram: $(EGRESS_BUILD)/egress_links_ram_tb.vvp
	vvp -n $< | tee $(EGRESS_BUILD)/egress_links_ram.log | tail -5

egress-test-monitor: $(EGRESS_BUILD)/link_monitor_tb.vvp
	vvp -n $< | tee $(EGRESS_BUILD)/link_monitor_tb.log | tail -2

egress-test-credit: $(EGRESS_BUILD)/credit_port_tb.vvp
	vvp -n $< | tee $(EGRESS_BUILD)/credit_port_tb.log | tail -3

# Each fault run must end with failed checks and a non-zero exit.
define egress_expect_failure
	if vvp -n $(1) $(2) > $(3) 2>&1; then echo "$(3): fault not caught"; exit 1; fi
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(3) || { echo "$(3): no failed checks"; exit 1; }
	@echo "$(3): fault caught"
endef

egress-test-sram-fault: $(EGRESS_BUILD)/sram_ctrl_tb.vvp
	$(call egress_expect_failure,$<,+short_clear +fault,$(EGRESS_BUILD)/sram_ctrl_fault.log)

# Without the idle cycle after a write, the SRAM turns on while the write
# data still arrives; without the one after a read, the FPGA turns on while
# the read data still arrives. The hand-over check must say so.
egress-test-sram-turnaround-fault: $(EGRESS_BUILD)/sram_ctrl_tb_WRITE_READ_IDLE_0.vvp \
  $(EGRESS_BUILD)/sram_ctrl_tb_READ_WRITE_IDLE_0.vvp
	$(call egress_expect_failure,$(word 1,$^),+short_clear +transactions=300,$(EGRESS_BUILD)/sram_ctrl_write_read.log)
	grep -q 'drivers overlap at the SRAM pins, SRAM turned on' $(EGRESS_BUILD)/sram_ctrl_write_read.log \
	  || { echo "sram_ctrl_write_read.log: overlap at the SRAM not reported"; exit 1; }
	$(call egress_expect_failure,$(word 2,$^),+short_clear +transactions=300,$(EGRESS_BUILD)/sram_ctrl_read_write.log)
	grep -q 'drivers overlap at the FPGA pads, FPGA turned on' $(EGRESS_BUILD)/sram_ctrl_read_write.log \
	  || { echo "sram_ctrl_read_write.log: overlap at the FPGA not reported"; exit 1; }

egress-test-links-fault: $(EGRESS_BUILD)/egress_links_tb.vvp
	$(call egress_expect_failure,$<,+fault,$(EGRESS_BUILD)/egress_links_fault.log)

# A planted count of bypass windows, then of their payload bytes, must fail
# its own check.
egress-test-links-bypass-plants: $(EGRESS_BUILD)/egress_links_tb.vvp
	$(call egress_expect_failure,$<,+bad=bypass,$(EGRESS_BUILD)/egress_links_bypass.log)
	grep -q '^[0-9]* FAIL [0-9]* bypass window pulses' $(EGRESS_BUILD)/egress_links_bypass.log \
	  || { echo "egress_links_bypass.log: bypass window count not reported"; exit 1; }
	$(call egress_expect_failure,$<,+bad=bypass_bytes,$(EGRESS_BUILD)/egress_links_bypass_bytes.log)
	grep -q '^[0-9]* FAIL bypass payload bytes counted' $(EGRESS_BUILD)/egress_links_bypass_bytes.log \
	  || { echo "egress_links_bypass_bytes.log: bypass payload bytes not reported"; exit 1; }

egress-test-links-ram-fault: $(EGRESS_BUILD)/egress_links_ram_narrow.vvp
	$(call egress_expect_failure,$<,,$(EGRESS_BUILD)/egress_links_ram_narrow.log)

egress-test-monitor-fault: $(EGRESS_BUILD)/link_monitor_tb.vvp
	$(call egress_expect_failure,$<,+fault,$(EGRESS_BUILD)/link_monitor_fault.log)

egress-test-credit-fault: $(EGRESS_BUILD)/credit_port_tb.vvp
	$(call egress_expect_failure,$<,+fault,$(EGRESS_BUILD)/credit_port_fault.log)

# A receiver stand-in that holds 33 slots must break the 32-credit rule.
egress-test-credit-over-grant: $(EGRESS_BUILD)/credit_port_tb.vvp
	$(call egress_expect_failure,$<,+over_grant,$(EGRESS_BUILD)/credit_port_over_grant.log)
	grep -q 'FAIL cell grant 33 at rx_ready rise' $(EGRESS_BUILD)/credit_port_over_grant.log \
	  || { echo "credit_port_over_grant.log: grant of 33 not reported"; exit 1; }

egress-test: egress-test-sram egress-test-sram-clear egress-test-sram-fault egress-test-sram-turnaround-fault \
  egress-test-links egress-test-links-ram egress-test-links-ram-fault \
  egress-test-links-fault egress-test-links-bypass-plants egress-test-monitor egress-test-monitor-fault egress-test-credit \
  egress-test-credit-fault egress-test-credit-over-grant

# SYNTHESIS COUNTS
# Each unit alone; the link FIFO must map to exactly eight DP16KD per link
# and every other unit to none.
EGRESS_SYNTH_UNITS := sram_ctrl sram_ctrl_t egress_sched link_tx link_phy link_monitor credit_port
egress_top = $(if $(filter sram_ctrl_t,$(1)),sram_ctrl -G CLEAR=1,$(1))

define egress_check_dp16kd
	awk -v want=$(2) '/(DP16KD|PDPW16KD)$$/ { found += $$1 } END { if (found + 0 != want) { \
	  printf "%s: %d DP16KD, expected %d\n", FILENAME, found, want; exit 1 } }' $(1)
endef

$(EGRESS_BUILD)/synth/%.stat: $(EGRESS_RTL) $(DP16KD_BLACKBOX)
	@mkdir -p $(dir $@)
	yosys -q -l $(EGRESS_BUILD)/synth/$*.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v" \
	  -p "read_slang -v $(EGRESS_CELLS) -v $(DP16KD_BLACKBOX) $(EGRESS_RTL) --top $(call egress_top,$*)" \
	  -p "synth_ecp5 -top $(firstword $(call egress_top,$*)) -nowidelut" \
	  -p "tee -o $@ stat"

egress-synth: $(foreach unit,$(EGRESS_SYNTH_UNITS),$(EGRESS_BUILD)/synth/$(unit).stat) egress-dp16kd-check-fails
	for unit in $(EGRESS_SYNTH_UNITS); do \
	  want=0; test $$unit = link_tx && want=8; \
	  $(call egress_check_dp16kd,$(EGRESS_BUILD)/synth/$$unit.stat,$$want) || exit 1; \
	done
	@for unit in $(EGRESS_SYNTH_UNITS); do \
	  awk -v unit=$$unit '/LUT4$$/ { lut = $$1 } /TRELLIS_FF$$/ { ff = $$1 } /CCU2C$$/ { carry = $$1 } \
	    /TRELLIS_DPR16X4$$/ { ram = $$1 } /(DP16KD|PDPW16KD)$$/ { ebr += $$1 } \
	    END { printf "%-13s %6d LUT4 %5d CCU2C %5d DPR16X4 %5d FF %2d DP16KD\n", unit, lut, carry, ram, ff, ebr }' \
	    $(EGRESS_BUILD)/synth/$$unit.stat; \
	done

# The count check must reject a netlist with a DP16KD too few.
egress-dp16kd-check-fails:
	if $(call egress_check_dp16kd,tests/cases/egress_dp16kd_bad.stat,8); then \
	  echo "egress-dp16kd-check-fails: bad count accepted"; exit 1; fi
	@echo "egress-dp16kd-check-fails: bad count rejected"

# OUT-OF-CONTEXT TIMING
# Clocks a third faster than their own. The I/O cells cannot be placed out
# of context, so the pin registers are timed as fabric registers and the
# primitives are removed; the pin timing is in the SRAM timing budget.
EGRESS_TIMING_UNITS := sram_ctrl_t egress_sched link_tx link_monitor credit_port
egress_clocks = $(if $(filter sram_ctrl_t,$(1)),clk_core:120 clk_sram:178,$(if $(filter link_tx,$(1)),clk_core:120 clk_tx:200,clk_core:120))

$(EGRESS_BUILD)/ooc/%.json: $(EGRESS_RTL) $(DP16KD_BLACKBOX)
	@mkdir -p $(dir $@)
	yosys -q -l $(EGRESS_BUILD)/ooc/$*.yosys.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v" \
	  -p "read_slang -v $(EGRESS_CELLS) -v $(DP16KD_BLACKBOX) $(EGRESS_RTL) --top $(call egress_top,$*)" \
	  -p "synth_ecp5 -top $(firstword $(call egress_top,$*)) -nowidelut" \
	  -p "setattr -unset syn_useioff; delete t:TRELLIS_IO t:ODDRX1F t:ODDRX2F t:DELAYF; opt_clean" \
	  -p "write_json $@"

$(EGRESS_BUILD)/ooc/%.log: $(EGRESS_BUILD)/ooc/%.json
	printf '' > $(EGRESS_BUILD)/ooc/$*.clocks.py
	for clock in $(call egress_clocks,$*); do \
	  printf 'ctx.addClock("%s", %s)\n' $${clock%%:*} $${clock##*:} >> $(EGRESS_BUILD)/ooc/$*.clocks.py; \
	done
	-nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static \
	  --pre-pack $(EGRESS_BUILD)/ooc/$*.clocks.py --json $< \
	  --report $(EGRESS_BUILD)/ooc/$*.report.json --detailed-timing-report --log $@ > /dev/null 2>&1

# The routed figures are the last line per clock of each log.
egress-timing: $(foreach unit,$(EGRESS_TIMING_UNITS),$(EGRESS_BUILD)/ooc/$(unit).log)
	@failed=0; for unit in $(EGRESS_TIMING_UNITS); do \
	  clocks=$$(grep -c addClock $(EGRESS_BUILD)/ooc/$$unit.clocks.py); \
	  grep 'Max frequency for clock' $(EGRESS_BUILD)/ooc/$$unit.log | tail -n $$clocks > $(EGRESS_BUILD)/ooc/$$unit.fmax; \
	  test -s $(EGRESS_BUILD)/ooc/$$unit.fmax || { echo "$$unit: no timing result"; failed=1; }; \
	  sed "s/^/$$unit: /" $(EGRESS_BUILD)/ooc/$$unit.fmax; \
	  if grep -q 'FAIL at' $(EGRESS_BUILD)/ooc/$$unit.fmax; then failed=1; fi; \
	done; test $$failed -eq 0

# LINK FIFO READ CLOCK
# Every register or RAM that the link FIFO RAMs' outputs reach must be
# reached from clk_tx alone in the routed unit. The planted case reads a RAM
# through the port that runs on the write clock and must fail.
FIFO_READ_CLOCK = $(PYTHON) scripts/flow/fifo_read_clock.py

egress-fifo-read-clock: $(EGRESS_BUILD)/ooc/link_tx.log $(EGRESS_BUILD)/ooc/link_tx.json
	$(FIFO_READ_CLOCK) $(EGRESS_BUILD)/ooc/link_tx.report.json $(EGRESS_BUILD)/ooc/link_tx.json --log $<

$(EGRESS_BUILD)/fifo_read_doa/routed.log: tests/cases/link_fifo_read_doa.sv $(DP16KD_BLACKBOX)
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p "read_slang -v $(DP16KD_BLACKBOX) $< --top link_fifo_read_doa" \
	  -p "synth_ecp5 -top link_fifo_read_doa -nowidelut -json $(dir $@)netlist.json"
	printf 'ctx.addClock("clk_core", 120)\nctx.addClock("clk_tx", 200)\n' > $(dir $@)clocks.py
	nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --pre-pack $(dir $@)clocks.py \
	  --json $(dir $@)netlist.json --report $(dir $@)report.json --detailed-timing-report --log $@ > /dev/null 2>&1

fifo-read-clock-check-fails: $(EGRESS_BUILD)/fifo_read_doa/routed.log
	if $(FIFO_READ_CLOCK) $(dir $<)report.json $(dir $<)netlist.json --log $< > $(dir $<)check.txt; then \
	  cat $(dir $<)check.txt; echo "fifo-read-clock-check-fails: a read from the write port was accepted"; exit 1; fi
	grep -q 'launched by clk_core, captured by clk_tx' $(dir $<)check.txt || { cat $(dir $<)check.txt; exit 1; }
	@grep -v 'FAIL out' $(dir $<)check.txt
	@echo "fifo-read-clock-check-fails: the read from the write port was rejected"

CI_TARGETS += egress-lint egress-test egress-synth egress-fifo-read-clock fifo-read-clock-check-fails
