DEFECTS_BUILD = $(BUILD)/defects
DEFECTS_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: lane-table-answer lane-table-answer-run lane-table-answer-planted growth-check growth-check-test

# TABLE ANSWER WITH A KEPT BIT
# The bench is built by the lane fragment's rule, which also runs it in
# lane-test. Here it must reach a table answer with the kept bit set.
lane-table-answer: lane-table-answer-run lane-table-answer-planted

lane-table-answer-run: $(BUILD)/lane/lane_table_answer_tb
	@mkdir -p $(DEFECTS_BUILD)
	timeout 900 $< > $(DEFECTS_BUILD)/lane_table_answer.log 2>&1 || { tail -20 $(DEFECTS_BUILD)/lane_table_answer.log; exit 1; }
	grep -E 'table answers|passed' $(DEFECTS_BUILD)/lane_table_answer.log

# The planted lane drops the kept bit from every answer that the engine
# took as a table hit, which it learns from the engine's fetch stage by a
# hierarchical reference. SYNTHESIS leaves out the lane's own checks, one of
# which ("item with a kept bit started with a tail") would stop the run
# first, so the bench's window check must catch the fault.
DEFECTS_PLANT_DIR = $(DEFECTS_BUILD)/table_answer_planted

$(DEFECTS_PLANT_DIR)/lane.sv: rtl/lane.sv
	@mkdir -p $(dir $@)
	sed -e 's/response_context\[p\] = q_kept\[p\] || bit_hit\[p\] ?/response_context[p] = (q_kept[p] || bit_hit[p]) \&\& !table_answer[response_tag] ?/' \
	  -e '/^  \/\/ INVALIDATION BITS$$/i\
	  logic table_answer [4];\
	\
	  always_ff @(posedge clk_core)\
	    if (engine.f1_valid \&\& int'"'"'(engine.f1_lane) == LANE)\
	      table_answer[engine.f1_tag] <= engine.f1_hit;\
	' $< > $@.tmp
	grep -q '&& !table_answer\[response_tag\] ?' $@.tmp && grep -q 'table_answer\[engine.f1_tag\] <= engine.f1_hit' $@.tmp \
	  || { echo "$@: the planted change did not apply to rtl/lane.sv"; exit 1; }
	mv $@.tmp $@

$(DEFECTS_PLANT_DIR)/lane_table_answer_tb: $(DEFECTS_PLANT_DIR)/lane.sv tb/unit/lane_table_answer_tb.sv \
  tb/unit/lane_sram_model.sv rtl/flow_state_engine.sv $(wildcard rtl/lane_*.sv rtl/fse_*.sv)
	$(LANE_VERILATOR) -DSYNTHESIS --top-module lane_table_answer_tb -Mdir $(DEFECTS_PLANT_DIR)/obj -o ../lane_table_answer_tb \
	  $(filter-out rtl/lane.sv,$(LANE_RTL)) $(DEFECTS_PLANT_DIR)/lane.sv rtl/page_pool.sv $(LANE_TB_MODELS) \
	  tb/unit/lane_table_answer_tb.sv > $(DEFECTS_PLANT_DIR)/build.log 2>&1 || { tail -30 $(DEFECTS_PLANT_DIR)/build.log; exit 1; }

lane-table-answer-planted: $(DEFECTS_PLANT_DIR)/lane_table_answer_tb
	if timeout 900 $< > $(DEFECTS_PLANT_DIR)/run.log 2>&1; then \
	  echo "lane-table-answer-planted: the dropped kept bit was not caught"; exit 1; fi
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(DEFECTS_PLANT_DIR)/run.log \
	  || { tail -20 $(DEFECTS_PLANT_DIR)/run.log; echo "lane-table-answer-planted: failed without a failed check"; exit 1; }
	grep -q 'want DISC 1 .* got DISC 0' $(DEFECTS_PLANT_DIR)/run.log \
	  || { echo "lane-table-answer-planted: no window lost its DISC"; exit 1; }
	grep -Eq ' [1-9][0-9]* with a kept bit' $(DEFECTS_PLANT_DIR)/run.log \
	  || { echo "lane-table-answer-planted: no table answer with a kept bit reached"; exit 1; }
	@echo "lane-table-answer-planted: dropped kept bit caught"

# GROWTH AGAINST THE RELEASE BASELINE
# The flow-state engine alone and the four lanes summed may grow by a tenth
# of the release figures at most. GROWTH_CSV is written by unit-utilization.
BASELINE ?= runs/unit-utilization-release.csv
GROWTH_CSV ?= $(FLOW_BUILD)/unit_utilization.csv

growth-check:
	$(PYTHON) scripts/flow/growth_check.py $(BASELINE) $(GROWTH_CSV)

growth-check-test:
	@mkdir -p $(DEFECTS_BUILD)
	$(DEFECTS_PYTHON) -m pytest -q -p no:cacheprovider --junitxml=$(DEFECTS_BUILD)/pytest.xml tests/test_growth_check.py

CI_TARGETS += lane-table-answer growth-check-test
