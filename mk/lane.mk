LANE_BUILD = $(BUILD)/lane
LANE_RTL = rtl/normalizer_pkg.sv rtl/skid_buffer.sv $(sort $(wildcard rtl/lane*.sv)) $(sort $(wildcard rtl/fse_*.sv)) \
  $(wildcard rtl/flow_state_engine.sv)
LANE_TOPS = $(notdir $(basename $(wildcard rtl/lane.sv rtl/flow_state_engine.sv)))
LANE_UNIT_TBS = $(notdir $(basename $(sort $(wildcard tb/unit/lane_*_tb.sv tb/unit/fse_*_tb.sv))))
LANE_TB_MODELS = tb/unit/lane_sram_model.sv
LANE_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -O1 -Wno-fatal -Wno-lint -Wno-style -j 4
NEXTPNR_OOC = nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --placer static

.PHONY: lane-lint lane-test lane-synth lane-ooc lane-crc-check lane-plant

# LINT
# The package holds the sizes of every unit, and each unit uses only some,
# so unused package parameters are waived.
$(LANE_BUILD)/lint.vlt:
	@mkdir -p $(LANE_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*normalizer_pkg.sv"\n' > $@

lane-lint: $(LANE_BUILD)/lint.vlt
	test -n "$(LANE_TOPS)"
	for top in $(LANE_TOPS) $(notdir $(basename $(wildcard rtl/lane_*.sv rtl/fse_*.sv))); do \
	  verilator --lint-only -Wall --top-module $$top $(LANE_BUILD)/lint.vlt $(LANE_RTL) rtl/page_pool.sv || exit 1; \
	done

# CRC PAIR LIST
# The bad case must fail on its changed pair, not on some other fault of the file.
LANE_CRC_BAD = tests/cases/lane_crc_pair_changed.sv

lane-crc-check:
	@mkdir -p $(LANE_BUILD)
	$(PYTHON) scripts/lane/crc_pairs.py --check rtl/lane_crc.sv
	if $(PYTHON) scripts/lane/crc_pairs.py --check $(LANE_CRC_BAD) > $(LANE_BUILD)/crc_bad.log 2>&1; then \
	  echo "lane-crc-check: the changed pair in $(LANE_CRC_BAD) was accepted"; exit 1; fi
	grep -q 'first pair 90 is 173, 181 ' $(LANE_BUILD)/crc_bad.log || \
	  { cat $(LANE_BUILD)/crc_bad.log; echo "lane-crc-check: $(LANE_CRC_BAD) failed for another reason"; exit 1; }
	@echo "lane-crc-check: changed pair rejected"

# UNIT TESTBENCHES
# Every bench runs once as it is and once with each of its planted faults
# (+fault=N, 1 unless listed), where it must fail.
LANE_FAULTS_lane_datapath_tb = 1 2
LANE_FAULTS_lane_invalidate_tb = 1 2 3 4 5 6 7
LANE_FAULTS_fse_engine_tb = 1 2

$(LANE_BUILD)/%_tb: tb/unit/%_tb.sv $(LANE_RTL) rtl/page_pool.sv $(LANE_TB_MODELS)
	@mkdir -p $(LANE_BUILD)/obj_$*
	$(LANE_VERILATOR) --top-module $*_tb -Mdir $(LANE_BUILD)/obj_$* -o ../$*_tb \
	  $(LANE_RTL) rtl/page_pool.sv $(LANE_TB_MODELS) $< > $(LANE_BUILD)/$*_build.log 2>&1 \
	  || (tail -30 $(LANE_BUILD)/$*_build.log; exit 1)

LANE_SPACE := $(subst ,, )
LANE_TB_FAULTS = $(foreach tb,$(LANE_UNIT_TBS),$(tb):$(subst $(LANE_SPACE),+,$(or $(LANE_FAULTS_$(tb)),1)))

lane-test: $(addprefix $(LANE_BUILD)/,$(LANE_UNIT_TBS))
	@for pair in $(LANE_TB_FAULTS); do \
	  tb=$${pair%%:*}; faults=$$(echo $${pair#*:} | tr + ' '); \
	  echo "== $$tb"; \
	  timeout 900 $(LANE_BUILD)/$$tb > $(LANE_BUILD)/$$tb.log 2>&1; status=$$?; \
	  tail -1 $(LANE_BUILD)/$$tb.log | grep -v '^-' ; grep -E '^[0-9]+ passed, [0-9]+ failed' $(LANE_BUILD)/$$tb.log; \
	  if [ $$status -ne 0 ]; then echo "$$tb failed"; exit 1; fi; \
	  for fault in $$faults; do \
	    timeout 900 $(LANE_BUILD)/$$tb +fault=$$fault > $(LANE_BUILD)/$$tb.fault$$fault.log 2>&1 \
	      && { echo "$$tb: planted fault $$fault was not caught"; exit 1; }; \
	  done; \
	  echo "$$tb: planted faults $$faults caught"; \
	done

# PLANTED RTL FAULTS
# Each plant is a sed edit of a copy of the lane, run on the invalidation
# bench, and must fail there: with its assertion's message where it has
# one, otherwise on the bench's own checks. A plant whose line is gone
# fails the target.
LANE_PLANTS = bypass_tail hold_r kept_silent mark_at_send forward_state
LANE_PLANT_SED_bypass_tail = s/c_result.tail_valid = !c_bypass;/c_result.tail_valid = c_bypass || !c_bypass;/
LANE_PLANT_MSG_bypass_tail = in bypass mode started with a tail
LANE_PLANT_SED_hold_r = s/assign leave   = mark_q1 || mark_q0 || mark_c || mark_w || bit_set;/assign leave   = mark_q1 || mark_q0 || mark_c || bit_set;/
LANE_PLANT_MSG_hold_r = holds R for more than three cycles
LANE_PLANT_SED_kept_silent = s/c_mode_change || c_kept || c_marked/c_mode_change || c_marked/
LANE_PLANT_MSG_kept_silent = with a kept bit or a mark and no write-back
LANE_PLANT_SED_mark_at_send = s/older\[POS_W\] \&\& !send;/older[POS_W];/
LANE_PLANT_MSG_mark_at_send = FAIL
LANE_PLANT_SED_forward_state = s/ && (w_has_tail || !w_context.tail_valid);/;/
LANE_PLANT_MSG_forward_state = FAIL

$(LANE_BUILD)/plant_%/lane_invalidate_tb: rtl/lane.sv $(LANE_RTL) rtl/page_pool.sv $(LANE_TB_MODELS) tb/unit/lane_invalidate_tb.sv
	@mkdir -p $(dir $@)
	sed -e "$(LANE_PLANT_SED_$*)" rtl/lane.sv > $(dir $@)lane.sv
	! cmp -s rtl/lane.sv $(dir $@)lane.sv || { echo "lane-plant: $* changed nothing"; exit 1; }
	$(LANE_VERILATOR) --top-module lane_invalidate_tb -Mdir $(dir $@)obj -o ../lane_invalidate_tb \
	  $(filter-out rtl/lane.sv,$(LANE_RTL)) $(dir $@)lane.sv rtl/page_pool.sv $(LANE_TB_MODELS) \
	  tb/unit/lane_invalidate_tb.sv > $(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

lane-plant: $(foreach plant,$(LANE_PLANTS),$(LANE_BUILD)/plant_$(plant)/lane_invalidate_tb)
	@$(foreach plant,$(LANE_PLANTS),\
	  if timeout 900 $(LANE_BUILD)/plant_$(plant)/lane_invalidate_tb > $(LANE_BUILD)/plant_$(plant)/run.log 2>&1; then \
	    echo "lane-plant: $(plant) was not caught"; exit 1; fi; \
	  grep -q "$(LANE_PLANT_MSG_$(plant))" $(LANE_BUILD)/plant_$(plant)/run.log || \
	    { tail -5 $(LANE_BUILD)/plant_$(plant)/run.log; echo "lane-plant: $(plant) failed for another reason"; exit 1; }; \
	  echo "lane-plant: $(plant) caught: $$(grep -m1 "$(LANE_PLANT_MSG_$(plant))" $(LANE_BUILD)/plant_$(plant)/run.log | cut -c1-110)";)

# OUT-OF-CONTEXT SYNTHESIS AND TIMING
# Each unit alone against clk_core a third above its 90 MHz.
$(LANE_BUILD)/ooc/clocks.py:
	@mkdir -p $(dir $@)
	echo 'ctx.addClock("clk_core", 120)' > $@

$(LANE_BUILD)/ooc/%.json: $(LANE_RTL)
	@mkdir -p $(LANE_BUILD)/ooc
	yosys -q -l $(LANE_BUILD)/ooc/$*_yosys.log \
	  -p "read_slang $(LANE_RTL) --top $*" \
	  -p "synth_ecp5 -top $* -nowidelut -json $@" \
	  -p "tee -o $(LANE_BUILD)/ooc/$*_stat.txt stat"

lane-synth: $(addprefix $(LANE_BUILD)/ooc/,$(addsuffix .json,$(LANE_TOPS)))

$(LANE_BUILD)/ooc/%.log: $(LANE_BUILD)/ooc/%.json $(LANE_BUILD)/ooc/clocks.py
	$(NEXTPNR_OOC) --pre-pack $(LANE_BUILD)/ooc/clocks.py --json $< \
	  --report $(LANE_BUILD)/ooc/$*_report.json --log $@.tmp > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Max frequency' $@.tmp; exit 1; }
	mv $@.tmp $@

lane-ooc: $(addprefix $(LANE_BUILD)/ooc/,$(addsuffix .log,$(LANE_TOPS)))
	@for top in $(LANE_TOPS); do \
	  echo "== $$top"; \
	  grep -E 'Max frequency' $(LANE_BUILD)/ooc/$$top.log | tail -1; \
	  grep -E 'TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:' $(LANE_BUILD)/ooc/$$top.log; \
	done

CI_TARGETS += lane-lint lane-crc-check lane-test lane-plant
