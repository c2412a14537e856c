TB_BUILD = $(BUILD)/tb
TB_DIR = tb/top
TB_MODELS = $(TB_DIR)/tb_pkg.sv $(TB_DIR)/ingress_lvds.sv $(TB_DIR)/host_model.sv $(TB_DIR)/engine_rx.sv
# The SRAM pin checker sets its own time scale, so it comes last.
TB_BOARD_FILES = $(TB_DIR)/transport_delay.sv $(TB_DIR)/sram_board.sv tb/unit/sram_pins_tb.sv
TB_TOP_FILES = $(TB_MODELS) $(TB_DIR)/qspi_host.sv $(TB_DIR)/sram_tap.sv $(TB_DIR)/design_taps.sv $(TB_DIR)/tb_top.sv \
  $(TB_BOARD_FILES)
TB_LOOP_FILES = $(TB_MODELS) $(TB_DIR)/selftest/loop_pkg.sv $(TB_DIR)/selftest/ingress_deser.sv \
  $(TB_DIR)/selftest/toy_device.sv $(TB_DIR)/selftest/egress_ser.sv $(TB_DIR)/selftest/tb_loop.sv
# The lane probe reaches into the design, so only the builds of the real top
# level take it.
TB_PROBE = +define+LANE_PROBE $(TB_DIR)/lane_probe.sv

TB_RTL = rtl/normalizer_pkg.sv $(filter-out rtl/normalizer_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/sim/*.sv))
TB_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
# Verilator build jobs, and cases run side by side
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

$(TB_BUILD)/short/tb_top: $(TB_TOP_FILES) $(TB_RTL) $(TB_DIR)/lane_probe.sv
	@mkdir -p $(TB_BUILD)/short
	$(TB_VERILATOR) --top-module tb_top $(TB_SHORT_PARAMETERS) -Mdir $(TB_BUILD)/short/obj -o ../tb_top \
	  $(TB_RTL) $(TB_PROBE) $(TB_TOP_FILES) > $(TB_BUILD)/short/build.log 2>&1 || (tail -30 $(TB_BUILD)/short/build.log; exit 1)

$(TB_BUILD)/long/tb_top: $(TB_TOP_FILES) $(TB_RTL) $(TB_DIR)/lane_probe.sv
	@mkdir -p $(TB_BUILD)/long
	$(TB_VERILATOR) --top-module tb_top -Mdir $(TB_BUILD)/long/obj -o ../tb_top \
	  $(TB_RTL) $(TB_PROBE) $(TB_TOP_FILES) > $(TB_BUILD)/long/build.log 2>&1 || (tail -30 $(TB_BUILD)/long/build.log; exit 1)

TB_INGRESS_RTL = rtl/normalizer_pkg.sv rtl/cdc_fifo.sv rtl/skid_buffer.sv rtl/cdc_sync.sv rtl/ingress_rx.sv rtl/ingress_phy.sv \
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
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set selftest --jobs $(TB_JOBS) --loop-binary $(TB_BUILD)/loop/tb_loop \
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
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set selftest --set short --jobs $(TB_JOBS) --loop-binary $(TB_BUILD)/loop/tb_loop \
	  --standin-binary $(TB_BUILD)/standin/tb_top --binary $(TB_BUILD)/short/tb_top --build $(TB_BUILD)/cases $(TB_CASES)

# LISTED MISSES
# Cases that fail on the present design. Each stays here until the design
# passes it and it moves to the CI set.
tb-open: $(TB_BUILD)/short/tb_top
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set open --jobs $(TB_JOBS) --binary $(TB_BUILD)/short/tb_top --build $(TB_BUILD)/open \
	  $(TB_CASES)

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
# The kinds of the design review table run with the CI build's parameters.
# Its SRAM T starts at zero, which is what the full clear leaves, so the
# 7.9 ms clear is not simulated again for every part. Flows come from a set drawn over the
# whole flow space, about a twelfth of the windows of a part, so that more
# than 90 % of the windows find a tail. A kind can run as parts with seeds of
# their own, side by side, each part reported on its own.
# Kind: window count per part, seeds, flows per part, stream options
TB_LONG_512_WINDOWS      ?= 20000
TB_LONG_512_SEEDS        ?= 101 102 103 104 105
TB_LONG_512_FLOWS        ?= 1536
TB_LONG_2016_WINDOWS     ?= 5000
TB_LONG_2016_SEEDS       ?= 201 202 203 204
TB_LONG_2016_FLOWS       ?= 384
TB_LONG_BIMODAL_WINDOWS  ?= 20000
TB_LONG_BIMODAL_SEEDS    ?= 301
TB_LONG_BIMODAL_FLOWS    ?= 1536
TB_LONG_RR32_WINDOWS     ?= 20000
TB_LONG_RR32_SEEDS       ?= 401
TB_LONG_RR32_FLOWS       ?= 1536
TB_LONG_ALIGNED_WINDOWS  ?= 5000
TB_LONG_ALIGNED_SEEDS    ?= 501 502 503 504
TB_LONG_ALIGNED_FLOWS    ?= 384
TB_LONG_SHORT44_WINDOWS  ?= 20000
TB_LONG_SHORT44_SEEDS    ?= 601
TB_LONG_SHORT44_FLOWS    ?= 1536
TB_LONG_MIXED_WINDOWS    ?= 20000
TB_LONG_MIXED_SEEDS      ?= 701
TB_LONG_MIXED_FLOWS      ?= 1536
TB_LONG_BYPASS_WINDOWS   ?= 20000
TB_LONG_BYPASS_SEEDS     ?= 801 802
TB_LONG_BYPASS_FLOWS     ?= 1536
TB_LONG_HALF_WINDOWS     ?= 20000
TB_LONG_HALF_SEEDS       ?= 811 812
TB_LONG_HALF_FLOWS       ?= 1536
TB_LONG_MODE44_WINDOWS   ?= 20000
TB_LONG_MODE44_SEEDS     ?= 821
TB_LONG_MODE44_FLOWS     ?= 1536
TB_LONG_STORM_WINDOWS    ?= 10000
TB_LONG_STORM_SEEDS      ?= 831 832
TB_LONG_STORM_FLOWS      ?= 768

TB_LONG_512_OPTIONS     = --payload 512
TB_LONG_2016_OPTIONS    = --payload 2016
TB_LONG_BIMODAL_OPTIONS = --kind bimodal --sizes 112,2016 --payload 512
TB_LONG_RR32_OPTIONS    = --kind roundrobin --channels 32 --payload 512
TB_LONG_ALIGNED_OPTIONS = --kind roundrobin --channels 64 --payload 2016
TB_LONG_SHORT44_OPTIONS = --payload 44
TB_LONG_MIXED_OPTIONS   = --kind mixed --sizes 44,2016 --payload 512
TB_LONG_BYPASS_OPTIONS  = --payload 512 --bypass-share 1.0
TB_LONG_HALF_OPTIONS    = --payload 512 --bypass-share 0.5 --mode-writes 40
TB_LONG_MODE44_OPTIONS  = --payload 44
TB_LONG_STORM_OPTIONS   = --payload 512 --storm 0.5

# Testbench options of a kind: FLOW_CMD mode writes back to back at the
# register port's full rate, to flows without windows of any lane (44-byte
# kind) or of lane 0, the lane of the storm's flows.
TB_LONG_MODE44_PLUSARGS = +full_rate_commands=4
TB_LONG_STORM_PLUSARGS  = +full_rate_commands=0

TB_LONG_KINDS = SHORT44 BIMODAL RR32 MIXED 2016 ALIGNED 512 BYPASS HALF MODE44 STORM
TB_LONG_JOBS ?= 6
TB_KIND_DIR = $(TB_BUILD)/long

# The kinds build differs from the CI build only in the C++ optimisation of
# the model, which makes the long runs about a quarter faster.
TB_KIND_BINARY = $(TB_BUILD)/kinds/tb_top

$(TB_KIND_BINARY): $(TB_TOP_FILES) $(TB_RTL) $(TB_DIR)/lane_probe.sv
	@mkdir -p $(TB_BUILD)/kinds
	$(TB_VERILATOR) -MAKEFLAGS OPT_FAST=-O2 --top-module tb_top $(TB_SHORT_PARAMETERS) -Mdir $(TB_BUILD)/kinds/obj \
	  -o ../tb_top $(TB_RTL) $(TB_PROBE) $(TB_TOP_FILES) > $(TB_BUILD)/kinds/build.log 2>&1 \
	  || (tail -30 $(TB_BUILD)/kinds/build.log; exit 1)

# Part rules: stream, then run. A part records its runner's exit status and
# never stops the others. The summary fails on any part that failed or left
# no status.
define TB_LONG_PART
$(TB_KIND_DIR)/stream_$(1)_$(TB_LONG_$(1)_WINDOWS)_$(2).stim: $(TB_DIR)/make_cases.py mk/tb.mk
	@mkdir -p $(TB_KIND_DIR)
	$(TB_PYTHON) $(TB_DIR)/make_cases.py --long $$@ --windows $(TB_LONG_$(1)_WINDOWS) --seed $(2) \
	  --flows $(TB_LONG_$(1)_FLOWS) $(TB_LONG_$(1)_OPTIONS)

tb-long-part-$(1)-$(2): $(TB_KIND_BINARY) $(TB_KIND_DIR)/stream_$(1)_$(TB_LONG_$(1)_WINDOWS)_$(2).stim
	@rm -f $(TB_KIND_DIR)/part_$(1)_$(2).status
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set long --binary $(TB_KIND_BINARY) \
	  --long-stimulus $(TB_KIND_DIR)/stream_$(1)_$(TB_LONG_$(1)_WINDOWS)_$(2).stim \
	  $(foreach plusarg,$(TB_LONG_$(1)_PLUSARGS),--plusarg $(plusarg)) \
	  --build $(TB_KIND_DIR)/run_$(1)_$(TB_LONG_$(1)_WINDOWS)_$(2) > $(TB_KIND_DIR)/part_$(1)_$(2).out 2>&1; \
	  echo $$$$? > $(TB_KIND_DIR)/part_$(1)_$(2).status
endef

$(foreach kind,$(TB_LONG_KINDS),$(foreach seed,$(TB_LONG_$(kind)_SEEDS),$(eval $(call TB_LONG_PART,$(kind),$(seed)))))

TB_LONG_PARTS_OF = $(foreach seed,$(TB_LONG_$(1)_SEEDS),$(1)_$(seed))

tb-long-summary-%:
	@failed=0; for part in $(PARTS); do \
	  echo "part $$part:"; \
	  grep -E '^(PASS|FAIL) |^      (tb: (full length|latency|first)|cell payload|middle|latency|tails|stage)' \
	    $(TB_KIND_DIR)/part_$$part.out 2>/dev/null || echo "      no output"; \
	  status=$$(cat $(TB_KIND_DIR)/part_$$part.status 2>/dev/null); \
	  [ "$$status" = 0 ] || { echo "part $$part failed (status '$$status')"; failed=1; }; \
	done; exit $$failed

# One kind: make tb-long-kind-BIMODAL, for example. All kinds side by side,
# TB_LONG_JOBS parts at a time: make tb-long-all.
tb-long-kind-%: $(TB_KIND_BINARY)
	$(MAKE) --no-print-directory -j$(TB_LONG_JOBS) $(foreach seed,$(TB_LONG_$*_SEEDS),tb-long-part-$*-$(seed))
	$(MAKE) --no-print-directory tb-long-summary-$* PARTS="$(call TB_LONG_PARTS_OF,$*)"

tb-long-short44: tb-long-kind-SHORT44
tb-long-2016: tb-long-kind-2016
tb-long-bimodal: tb-long-kind-BIMODAL
tb-long-rr32: tb-long-kind-RR32
tb-long-aligned: tb-long-kind-ALIGNED
tb-long-mixed: tb-long-kind-MIXED
tb-long-512: tb-long-kind-512
tb-long-bypass: tb-long-kind-BYPASS
tb-long-half: tb-long-kind-HALF
tb-long-mode44: tb-long-kind-MODE44
tb-long-storm: tb-long-kind-STORM

tb-long-all: $(TB_KIND_BINARY)
	$(MAKE) --no-print-directory -j$(TB_LONG_JOBS) \
	  $(foreach kind,$(TB_LONG_KINDS),$(foreach seed,$(TB_LONG_$(kind)_SEEDS),tb-long-part-$(kind)-$(seed)))
	$(MAKE) --no-print-directory tb-long-summary-all \
	  PARTS="$(foreach kind,$(TB_LONG_KINDS),$(call TB_LONG_PARTS_OF,$(kind)))"

.PHONY: tb-long-short44 tb-long-2016 tb-long-bimodal tb-long-rr32 tb-long-aligned tb-long-mixed tb-long-512 \
  tb-long-bypass tb-long-half tb-long-mode44 tb-long-storm tb-long-all

CI_TARGETS += tb-selftest tb-short
