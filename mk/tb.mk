TB_BUILD = $(BUILD)/tb
TB_DIR = tb/top
TB_MODELS = $(TB_DIR)/tb_pkg.sv $(TB_DIR)/ingress_lvds.sv $(TB_DIR)/host_model.sv $(TB_DIR)/engine_rx.sv
# The SRAM pin checker sets its own time scale, so it comes last.
TB_BOARD_FILES = $(TB_DIR)/transport_delay.sv $(TB_DIR)/sram_board.sv tb/unit/sram_pins_tb.sv
TB_TOP_FILES = $(TB_MODELS) $(TB_DIR)/qspi_host.sv $(TB_DIR)/sram_tap.sv $(TB_DIR)/design_taps.sv $(TB_DIR)/tb_top.sv \
  $(TB_BOARD_FILES)
TB_LOOP_FILES = $(TB_MODELS) $(TB_DIR)/selftest/loop_pkg.sv $(TB_DIR)/selftest/ingress_deser.sv \
  $(TB_DIR)/selftest/toy_device.sv $(TB_DIR)/selftest/egress_ser.sv $(TB_DIR)/selftest/tb_loop.sv
TB_RTL = rtl/normalizer_pkg.sv $(filter-out rtl/normalizer_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/sim/*.sv))
TB_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
TB_JOBS ?= 14

# Static variables in procedural blocks are an error here, because a
# declaration with an initializer would then run only once.
TB_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
  -Wwarn-IMPLICITSTATIC -Werror-IMPLICITSTATIC -j $(TB_JOBS)

# The CI cases shorten the SRAM T clear after reset, which otherwise takes
# 7.9 ms of simulated time, to 4096 words (flows 0 to 511). The cases with a
# clk_core, clk_sram or reset_n reset use only those flows. The full-length
# build keeps the real clear.
TB_CLEAR_VALUE ?= 12
TB_SHORT_PARAMETERS ?= -GCLEAR_WORDS_LOG2=$(TB_CLEAR_VALUE)

.PHONY: tb-build tb-selftest tb-ingress tb-egress tb-partial tb-short tb-open tb-reset-full tb-long tb-long-parts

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
  $(TB_DIR)/selftest/standin_top.sv $(TB_DIR)/selftest/standin_tap.sv $(TB_DIR)/selftest/standin_taps.sv \
  rtl/sim/zbt_sram.sv $(TB_DIR)/tb_top.sv \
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

# LISTED MISSES
# Cases that fail on the present design. Each stays here until the design
# passes it and it moves to the CI set.
tb-open: $(TB_BUILD)/short/tb_top
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set open --binary $(TB_BUILD)/short/tb_top --build $(TB_BUILD)/open $(TB_CASES)

# RESET WITH THE FULL CLEAR
# A clk_core reset in mid-traffic on the full-length build, which clears all
# of SRAM T at start-up and again after the reset (2 x 7.9 ms simulated).
tb-reset-full: $(TB_BUILD)/long/tb_top
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set reset-full --binary $(TB_BUILD)/long/tb_top \
	  --build $(TB_BUILD)/reset_full --timeout 14400

# FULL LENGTH
TB_LONG_WINDOWS ?= 100000
TB_LONG_PAYLOAD ?= 512

# A run can be split into parts with seeds of their own, which run side by
# side, for example four parts of 25,000 windows with TB_LONG_SEED 101 to
# 104. The default stream is the one-piece run of seed 41.
TB_LONG_SEED ?= 41
TB_LONG_NAME = $(TB_LONG_WINDOWS)_$(TB_LONG_PAYLOAD)$(if $(filter-out 41,$(TB_LONG_SEED)),_seed$(TB_LONG_SEED))

TB_LONG_STREAM = $(TB_BUILD)/long/stream_$(TB_LONG_NAME).stim

$(TB_LONG_STREAM): $(TB_DIR)/make_cases.py
	@mkdir -p $(TB_BUILD)/long
	$(TB_PYTHON) $(TB_DIR)/make_cases.py --long $@ --windows $(TB_LONG_WINDOWS) --payload $(TB_LONG_PAYLOAD) \
	  --seed $(TB_LONG_SEED)

tb-long: $(TB_BUILD)/long/tb_top $(TB_LONG_STREAM)
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set long --binary $(TB_BUILD)/long/tb_top \
	  --long-stimulus $(TB_LONG_STREAM) --build $(TB_BUILD)/long/run_$(TB_LONG_NAME)

# The 100,000 windows as four parts of 25,000 side by side, each with its own
# start-up and SRAM clear
TB_LONG_PARTS ?= 101 102 103 104

tb-long-parts: $(TB_BUILD)/long/tb_top
	for seed in $(TB_LONG_PARTS); do \
	  $(MAKE) --no-print-directory tb-long TB_LONG_WINDOWS=25000 TB_LONG_SEED=$$seed \
	    > $(TB_BUILD)/long/part_$$seed.out 2>&1 & \
	done; wait
	@failed=0; for seed in $(TB_LONG_PARTS); do \
	  grep -E 'tb: (full length|latency)' $(TB_BUILD)/long/part_$$seed.out | sed "s/^ */part $$seed: /"; \
	  grep -q '^1 passed, 0 failed$$' $(TB_BUILD)/long/part_$$seed.out || { echo "part $$seed failed"; failed=1; }; \
	done; exit $$failed

# FULL LENGTH KINDS
# Each run covers 50 ms of traffic at the offered rate (one cell per 64 ns) or
# 100,000 windows, whichever is fewer windows. A 2,016-byte window is 36 cells,
# so 22,000 windows take 50.7 ms. The mix of 112 and 2,016 bytes averages 9.14
# cells, so 86,000 windows take 50.3 ms. A 512-byte window is 10 cells, so
# 80,000 windows take 51.2 ms. A 44-byte packet is one cell, so 100,000 windows
# is the smaller count (6.4 ms at the offered rate, more once credits throttle).
TB_LONG_SHORT44_WINDOWS ?= 100000
TB_LONG_2016_WINDOWS ?= 22000
TB_LONG_BIMODAL_WINDOWS ?= 86000
TB_LONG_RR32_WINDOWS ?= 80000

# The rate runs draw from 1,024 flows so that nearly every window carries a
# 64-byte tail, as the egress budget assumes. The 44-byte run draws from all
# flows so that every window fetches its context from SRAM. run_cases.py
# checks the rate only where windows average at least 512 bytes, so the
# 44-byte run checks latency and losses alone.
TB_LONG_FLOWS ?= 1024

# The bimodal mix is the credit-loop model's, with the mean held at 512 bytes.
TB_LONG_BIMODAL_SIZES = 112,2016

# Stream and run of one kind: target, folder name, window count, stream options
define TB_LONG_KIND
$(TB_BUILD)/long/stream_$(2)_$(3).stim: $(TB_DIR)/make_cases.py mk/tb.mk
	@mkdir -p $(TB_BUILD)/long
	$(TB_PYTHON) $(TB_DIR)/make_cases.py --long $$@ --windows $(3) $(4)

$(1): $(TB_BUILD)/long/tb_top $(TB_BUILD)/long/stream_$(2)_$(3).stim
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set long --binary $(TB_BUILD)/long/tb_top \
	  --long-stimulus $(TB_BUILD)/long/stream_$(2)_$(3).stim --build $(TB_BUILD)/long/run_$(2)_$(3)
endef

$(eval $(call TB_LONG_KIND,tb-long-short44,short44,$(TB_LONG_SHORT44_WINDOWS),--payload 44))
$(eval $(call TB_LONG_KIND,tb-long-2016,win2016,$(TB_LONG_2016_WINDOWS),--payload 2016 --flows $(TB_LONG_FLOWS)))
$(eval $(call TB_LONG_KIND,tb-long-bimodal,bimodal,$(TB_LONG_BIMODAL_WINDOWS),--kind bimodal \
  --sizes $(TB_LONG_BIMODAL_SIZES) --payload 512 --flows $(TB_LONG_FLOWS)))
$(eval $(call TB_LONG_KIND,tb-long-rr32,rr32,$(TB_LONG_RR32_WINDOWS),--kind roundrobin --channels 32 \
  --payload 512 --flows $(TB_LONG_FLOWS)))

.PHONY: tb-long-short44 tb-long-2016 tb-long-bimodal tb-long-rr32

CI_TARGETS += tb-selftest tb-short
