FETCH_BUILD = $(BUILD)/fetch
FETCH_RTL = rtl/normalizer_pkg.sv rtl/cdc_sync.sv rtl/cdc_fifo.sv rtl/reset_sync.sv rtl/sram_clear.sv \
  rtl/sram_phy.sv rtl/sram_ctrl.sv rtl/fse_bank.sv rtl/flow_state_engine.sv
FETCH_MODELS = rtl/sim/BB.sv rtl/sim/ODDRX1F.sv rtl/sim/DELAYF.sv rtl/sim/EHXPLLL.sv rtl/sim/zbt_sram.sv
# The SRAM pin checker sets its own time scale, so it comes last.
FETCH_FILES = $(FETCH_RTL) $(FETCH_MODELS) tb/top/transport_delay.sv tb/top/sram_board.sv \
  tb/unit/fetch_time_tb.sv tb/unit/sram_pins_tb.sv
FETCH_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -O1 -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: fetch-time

$(FETCH_BUILD)/fetch_time_tb: $(FETCH_FILES)
	@mkdir -p $(FETCH_BUILD)
	$(FETCH_VERILATOR) --top-module fetch_time_tb -Mdir $(FETCH_BUILD)/obj -o ../fetch_time_tb $(FETCH_FILES) \
	  > $(FETCH_BUILD)/build.log 2>&1 || (tail -30 $(FETCH_BUILD)/build.log; exit 1)

# The bench runs as it is, then with each planted fault, where it must fail
# with the check that the fault breaks.
fetch-time: $(FETCH_BUILD)/fetch_time_tb
	$< > $(FETCH_BUILD)/fetch_time.log 2>&1 || { tail -20 $(FETCH_BUILD)/fetch_time.log; exit 1; }
	grep -E '^fetch-time:|^[0-9]+ passed' $(FETCH_BUILD)/fetch_time.log
	if $< +plant=drop > $(FETCH_BUILD)/plant_drop.log 2>&1; then echo "fetch-time: dropped answer not caught"; exit 1; fi
	grep -q 'FAIL fetch 0 of flow [0-9]* on lane 0: no answer' $(FETCH_BUILD)/plant_drop.log \
	  || { tail -5 $(FETCH_BUILD)/plant_drop.log; echo "fetch-time: dropped answer failed for another reason"; exit 1; }
	if $< +plant=corrupt > $(FETCH_BUILD)/plant_corrupt.log 2>&1; then echo "fetch-time: corrupted tail not caught"; exit 1; fi
	grep -q 'FAIL fetch 0 of flow [0-9]*: tail beat 1 is' $(FETCH_BUILD)/plant_corrupt.log \
	  || { tail -5 $(FETCH_BUILD)/plant_corrupt.log; echo "fetch-time: corrupted tail failed for another reason"; exit 1; }
	@echo "fetch-time: dropped answer and corrupted tail caught"

CI_TARGETS += fetch-time
