TB_BUILD = $(BUILD)/tb
TB_DIR = tb/top
TB_MODELS = $(TB_DIR)/tb_pkg.sv $(TB_DIR)/ingress_lvds.sv $(TB_DIR)/host_model.sv $(TB_DIR)/engine_rx.sv
# The SRAM pin checker sets its own time scale, so it comes last.
TB_BOARD_FILES = $(TB_DIR)/transport_delay.sv $(TB_DIR)/sram_board.sv tb/unit/sram_pins_tb.sv
TB_TOP_FILES = $(TB_MODELS) $(TB_DIR)/qspi_host.sv $(TB_DIR)/sram_tap.sv $(TB_DIR)/tb_top.sv $(TB_BOARD_FILES)
TB_LOOP_FILES = $(TB_MODELS) $(TB_DIR)/selftest/loop_pkg.sv $(TB_DIR)/selftest/ingress_deser.sv \
  $(TB_DIR)/selftest/toy_device.sv $(TB_DIR)/selftest/egress_ser.sv $(TB_DIR)/selftest/tb_loop.sv
TB_RTL = rtl/normalizer_pkg.sv $(filter-out rtl/normalizer_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/sim/*.sv))
TB_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
TB_JOBS ?= 14

# Static variables in procedural blocks are an error here, because a
# declaration with an initializer would then run only once.
TB_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
  -Wwarn-IMPLICITSTATIC -Werror-IMPLICITSTATIC -j $(TB_JOBS)

# The CI cases shorten the SRAM T clear after reset, which otherwise takes
# 7.9 ms of simulated time, to 4096 words (flows 0 to 511). The cases with a
# clk_core, clk_sram or reset_n reset use only those flows. The full-length
# build keeps the real clear.
TB_CLEAR_VALUE ?= 12
TB_SHORT_PARAMETERS ?= -GCLEAR_WORDS_LOG2=$(TB_CLEAR_VALUE)

.PHONY: tb-build tb-selftest tb-ingress tb-egress tb-partial tb-short tb-long

# BUILDS
$(TB_BUILD)/loop/tb_loop: $(TB_LOOP_FILES)
	@mkdir -p $(TB_BUILD)/loop
	$(TB_VERILATOR) --top-module tb_loop -Mdir $(TB_BUILD)/loop/obj -o ../tb_loop $(TB_LOOP_FILES) \
	  > $(TB_BUILD)/loop/build.log 2>&1 || (tail -30 $(TB_BUILD)/loop/build.log; exit 1)

$(TB_BUILD)/short/tb_top: $(TB_TOP_FILES) $(TB_RTL)
	@mkdir -p $(TB_BUILD)/short
	$(TB_VERILATOR) --top-module tb_top $(TB_SHORT_PARAMETERS) -Mdir $(TB_BUILD)/short/obj -o ../tb_top \
	  $(TB_RTL) $(TB_TOP_FILES) > $(TB_BUILD)/short/build.log 2>&1 || (tail -30 $(TB_BUILD)/short/build.log; exit 1)

$(TB_BUILD)/long/tb_top: $(TB_TOP_FILES) $(TB_RTL)
	@mkdir -p $(TB_BUILD)/long
	$(TB_VERILATOR) --top-module tb_top -Mdir $(TB_BUILD)/long/obj -o ../tb_top \
	  $(TB_RTL) $(TB_TOP_FILES) > $(TB_BUILD)/long/build.log 2>&1 || (tail -30 $(TB_BUILD)/long/build.log; exit 1)

TB_INGRESS_RTL = rtl/normalizer_pkg.sv rtl/cdc_fifo.sv rtl/cdc_sync.sv rtl/ingress_rx.sv rtl/ingress_phy.sv \
  rtl/ingress_align.sv rtl/ingress_parser.sv $(sort $(wildcard rtl/sim/*.sv))
TB_INGRESS_FILES = $(TB_MODELS) $(TB_DIR)/partial/tb_ingress.sv

$(TB_BUILD)/partial/tb_ingress: $(TB_INGRESS_FILES) $(TB_INGRESS_RTL)
	@mkdir -p $(TB_BUILD)/partial
	$(TB_VERILATOR) --top-module tb_ingress -Mdir $(TB_BUILD)/partial/obj -o ../tb_ingress \
	  $(TB_INGRESS_RTL) $(TB_INGRESS_FILES) > $(TB_BUILD)/partial/build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/partial/build.log; exit 1)

TB_EGRESS_RTL = rtl/normalizer_pkg.sv rtl/cdc_sync.sv rtl/cdc_pulse.sv rtl/link_tx.sv rtl/link_phy.sv \
  rtl/sim/ODDRX2F.sv rtl/sim/CLKDIVF.sv
TB_EGRESS_FILES = $(TB_DIR)/tb_pkg.sv $(TB_DIR)/engine_rx.sv $(TB_DIR)/partial/tb_egress.sv

$(TB_BUILD)/partial/tb_egress: $(TB_EGRESS_FILES) $(TB_EGRESS_RTL)
	@mkdir -p $(TB_BUILD)/partial
	$(TB_VERILATOR) --top-module tb_egress -Mdir $(TB_BUILD)/partial/egress_obj -o ../tb_egress \
	  $(TB_EGRESS_RTL) $(TB_EGRESS_FILES) > $(TB_BUILD)/partial/egress_build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/partial/egress_build.log; exit 1)

TB_STANDIN_FILES = $(TB_MODELS) $(TB_DIR)/qspi_host.sv $(TB_DIR)/selftest/loop_pkg.sv \
  $(TB_DIR)/selftest/ingress_deser.sv $(TB_DIR)/selftest/toy_device.sv $(TB_DIR)/selftest/egress_ser.sv \
  $(TB_DIR)/selftest/standin_top.sv $(TB_DIR)/selftest/standin_tap.sv rtl/sim/zbt_sram.sv $(TB_DIR)/tb_top.sv \
  $(TB_BOARD_FILES)

$(TB_BUILD)/standin/tb_top: $(TB_STANDIN_FILES)
	@mkdir -p $(TB_BUILD)/standin
	$(TB_VERILATOR) --top-module tb_top -Mdir $(TB_BUILD)/standin/obj -o ../tb_top $(TB_STANDIN_FILES) \
	  > $(TB_BUILD)/standin/build.log 2>&1 || (tail -30 $(TB_BUILD)/standin/build.log; exit 1)

tb-build: $(TB_BUILD)/loop/tb_loop $(TB_BUILD)/standin/tb_top $(TB_BUILD)/short/tb_top

# LOOPBACK SELF-TEST
tb-selftest: $(TB_BUILD)/loop/tb_loop $(TB_BUILD)/standin/tb_top
	PYTHONPATH=model $(TB_PYTHON) -m pytest -q -p no:cacheprovider $(TB_DIR)/test_run_cases.py
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set selftest --loop-binary $(TB_BUILD)/loop/tb_loop \
	  --standin-binary $(TB_BUILD)/standin/tb_top --build $(TB_BUILD)/selftest

# INGRESS RECEIVER ALONE
tb-ingress: $(TB_BUILD)/partial/tb_ingress
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set ingress --ingress-binary $(TB_BUILD)/partial/tb_ingress \
	  --build $(TB_BUILD)/ingress

# LINK TRANSMITTER ALONE
tb-egress: $(TB_BUILD)/partial/tb_egress
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set egress --egress-binary $(TB_BUILD)/partial/tb_egress \
	  --build $(TB_BUILD)/egress

tb-partial: $(TB_BUILD)/partial/tb_ingress $(TB_BUILD)/partial/tb_egress
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set ingress --set egress --ingress-binary $(TB_BUILD)/partial/tb_ingress \
	  --egress-binary $(TB_BUILD)/partial/tb_egress --build $(TB_BUILD)/partial/run

# CI CASES
tb-short: $(TB_BUILD)/loop/tb_loop $(TB_BUILD)/standin/tb_top $(TB_BUILD)/short/tb_top
	@echo "tb-short: SRAM T clear shortened for simulation ($(TB_SHORT_PARAMETERS))"
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set selftest --set short --loop-binary $(TB_BUILD)/loop/tb_loop \
	  --standin-binary $(TB_BUILD)/standin/tb_top --binary $(TB_BUILD)/short/tb_top --build $(TB_BUILD)/cases $(TB_CASES)

# FULL LENGTH
TB_LONG_WINDOWS ?= 100000
TB_LONG_PAYLOAD ?= 512

TB_LONG_STREAM = $(TB_BUILD)/long/stream_$(TB_LONG_WINDOWS)_$(TB_LONG_PAYLOAD).stim

$(TB_LONG_STREAM): $(TB_DIR)/make_cases.py
	@mkdir -p $(TB_BUILD)/long
	$(TB_PYTHON) $(TB_DIR)/make_cases.py --long $@ --windows $(TB_LONG_WINDOWS) --payload $(TB_LONG_PAYLOAD)

tb-long: $(TB_BUILD)/long/tb_top $(TB_LONG_STREAM)
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set long --binary $(TB_BUILD)/long/tb_top \
	  --long-stimulus $(TB_LONG_STREAM) --build $(TB_BUILD)/long/run_$(TB_LONG_WINDOWS)_$(TB_LONG_PAYLOAD)

CI_TARGETS += tb-selftest tb-short
