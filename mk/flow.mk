FLOW_BUILD = $(BUILD)/flow
FLOW_TOP = normalizer_top
FLOW_LPF = constraints/normalizer.lpf
RTL_FILES = rtl/normalizer_pkg.sv $(filter-out rtl/normalizer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
NEXTPNR_DEVICE = --85k --package CABGA554 --speed 8
# The committed seed. With cell credits as handed slots, seed 4 was still
# congested after an hour of routing and seed 5 met every clock (run R of the
# run record "Full-size routing with the registered core stages").
SEED ?= 5
# The floorplan fixes the SRAM controllers and their pin stages by binding
# flip-flops, because region constraints stalled the static placer's strict
# legaliser (see the run records). FLOORPLAN= places without it.
FLOORPLAN ?= scripts/flow/floorplan.py
SEEDS ?= 5 1 2 3 4 6
# router2 stalled with congestion left on every run of this image, and
# router1 finished routing in about an hour (run record "Full-size routing:
# congestion and long paths"). ROUTER_THREADS is used by router2 only.
ROUTER ?= router1
ROUTER_THREADS ?= 4
PLACER ?= static
PLACER_OPTIONS ?=

.PHONY: lint synth pack pnr pnr-seeds bitstream release-pnr unit-utilization fifo-read-clock

# LINT
# The package holds sizes that no single unit uses, so unused parameters are
# waived there alone. The simulation models set a time unit, so every file
# gets one.
$(FLOW_BUILD)/lint.vlt:
	@mkdir -p $(FLOW_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*normalizer_pkg.sv"\n' > $@

lint: $(FLOW_BUILD)/lint.vlt
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $(FLOW_TOP) \
	  $(FLOW_BUILD)/lint.vlt $(RTL_FILES) $(sort $(wildcard rtl/sim/*.sv)) 2>&1 | tee $(FLOW_BUILD)/lint.log

# SYNTHESIS
# BB is known to Yosys only as a mapping rule of synth_ecp5, so the front end
# reads it as a black box.
$(FLOW_BUILD)/bb_blackbox.v:
	@mkdir -p $(FLOW_BUILD)
	echo '(* blackbox *) module BB(input I, input T, output O, inout B); endmodule' > $@

$(FLOW_BUILD)/$(FLOW_TOP).json: $(RTL_FILES) $(FLOW_BUILD)/bb_blackbox.v $(DP16KD_BLACKBOX)
	@mkdir -p $(FLOW_BUILD)
	yosys -q -l $(FLOW_BUILD)/synth.log \
	  -p "read_slang -v $(ECP5_CELLS) -v $(DP16KD_BLACKBOX) -v $(FLOW_BUILD)/bb_blackbox.v $(RTL_FILES) --top $(FLOW_TOP)" \
	  -p "synth_ecp5 -top $(FLOW_TOP) -nowidelut -json $@" \
	  -p "tee -o $(FLOW_BUILD)/synth_stat.txt stat"

synth: $(FLOW_BUILD)/$(FLOW_TOP).json

# PACKING
pack: $(FLOW_BUILD)/$(FLOW_TOP).json
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf $(FLOW_LPF) --json $< --pack-only \
	  --log $(FLOW_BUILD)/pack.log
	$(PYTHON) scripts/flow/utilization.py $(FLOW_BUILD)/pack.log

# FIRST PASS
# With LANE_STRIPS=1 the floorplan also squeezes each lane into a strip of
# its own, in the order and shape that a first placement without strips
# gave it. The first pass is placed once, with seed 1, and serves every seed.
LANE_STRIPS ?=
LANE_ANCHOR_EVERY ?= 4
FIRST_PASS = $(FLOW_BUILD)/first/locations.json

$(FIRST_PASS): $(FLOW_BUILD)/$(FLOW_TOP).json $(FLOW_LPF) $(FLOORPLAN)
	@mkdir -p $(dir $@)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf $(FLOW_LPF) --json $< --placer $(PLACER) $(PLACER_OPTIONS) --seed 1 \
	  --pre-place $(FLOORPLAN) --no-route --write $(dir $@)placed.json --log $(dir $@)nextpnr.log
	$(PYTHON) scripts/flow/bel_locations.py $(dir $@)placed.json $@

# FULL PLACE AND ROUTE
$(FLOW_BUILD)/seed$(SEED)/routed.config: $(FLOW_BUILD)/$(FLOW_TOP).json $(FLOW_LPF) $(FLOORPLAN) \
  $(if $(LANE_STRIPS),$(FIRST_PASS))
	@mkdir -p $(dir $@)
	$(if $(LANE_STRIPS),PLACEMENT_FILE=$(FIRST_PASS) LANE_ANCHOR_EVERY=$(LANE_ANCHOR_EVERY)) \
	PLACEMENT_DUMP=$(dir $@)placement.json nextpnr-ecp5 $(NEXTPNR_DEVICE) --lpf $(FLOW_LPF) --json $< \
	  --placer $(PLACER) $(PLACER_OPTIONS) --router $(ROUTER) --threads $(ROUTER_THREADS) --seed $(SEED) \
	  $(if $(filter router2,$(ROUTER)),--router2-heatmap $(dir $@)heat) \
	  $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) --pre-route scripts/flow/dump_placement.py \
	  --report $(dir $@)report.json --detailed-timing-report --write $(dir $@)routed.json \
	  --textcfg $@ --log $(dir $@)nextpnr.log

pnr: $(FLOW_BUILD)/seed$(SEED)/routed.config
	$(PYTHON) scripts/flow/placement_png.py $(FLOW_BUILD)/seed$(SEED)/placement.json $(FLOW_BUILD)/seed$(SEED)/placement.png
	$(PYTHON) scripts/flow/timing_summary.py $(FLOW_BUILD)/seed$(SEED)
	$(PYTHON) scripts/flow/crossings.py $(FLOW_BUILD)/seed$(SEED)/nextpnr.log
	$(MAKE) --no-print-directory fifo-read-clock SEEDS=$(SEED)

# A seed still routing after PNR_LIMIT is stopped, and the summary reports
# it as unfinished, so that one congested seed cannot hold up a release.
PNR_LIMIT ?= 150m

pnr-seeds: $(FLOW_BUILD)/$(FLOW_TOP).json
	for seed in $(SEEDS); do timeout $(PNR_LIMIT) $(MAKE) --no-print-directory $(FLOW_BUILD)/seed$$seed/routed.config \
	  SEED=$$seed > $(FLOW_BUILD)/pnr-seed$$seed.out 2>&1 & done; wait
	for seed in $(SEEDS); do $(PYTHON) scripts/flow/placement_png.py $(FLOW_BUILD)/seed$$seed/placement.json \
	  $(FLOW_BUILD)/seed$$seed/placement.png; done
	$(PYTHON) scripts/flow/timing_summary.py $(foreach seed,$(SEEDS),$(FLOW_BUILD)/seed$(seed))
	$(PYTHON) scripts/flow/crossings.py $(foreach seed,$(SEEDS),$(FLOW_BUILD)/seed$(seed)/nextpnr.log)
	$(MAKE) --no-print-directory fifo-read-clock

# LINK FIFO READ CLOCK
# Every register or RAM behind the link FIFO RAMs' outputs must be reached
# from clk_tx alone on each routed seed, from the detailed net timings of
# the run's report and the cross-domain paths of its log.
fifo-read-clock:
	status=0; for seed in $(SEEDS); do \
	  $(PYTHON) scripts/flow/fifo_read_clock.py $(FLOW_BUILD)/seed$$seed/report.json $(FLOW_BUILD)/$(FLOW_TOP).json \
	    --log $(FLOW_BUILD)/seed$$seed/nextpnr.log || status=1; \
	done; exit $$status

bitstream: $(FLOW_BUILD)/seed$(SEED)/routed.config
	ecppack --compress $< $(FLOW_BUILD)/seed$(SEED)/$(FLOW_TOP).bit

# UNIT UTILIZATION
# Cells of each unit in a routed image, the committed seed's by default.
# The totals must equal nextpnr's device utilisation in the run's log.
ROUTED ?= $(FLOW_BUILD)/seed$(SEED)/routed.json
ROUTED_LOG ?= $(dir $(ROUTED))nextpnr.log

unit-utilization:
	@mkdir -p $(FLOW_BUILD)
	$(PYTHON) scripts/flow/unit_utilization.py $(ROUTED) --log $(ROUTED_LOG) --csv $(FLOW_BUILD)/unit_utilization.csv \
	  | tee $(FLOW_BUILD)/unit_utilization.txt

# RELEASE IMAGE
# The committed seed and three others, routed side by side and all reported,
# and the bitstream of the committed seed.
release-pnr: pnr-seeds
	$(MAKE) --no-print-directory bitstream

CI_TARGETS += lint pack
