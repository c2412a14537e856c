FORMAL_LANE_BUILD = $(BUILD)/formal_lane
FORMAL_LANE_MODEL ?= formal/lane_cycle.m
FORMAL_LANE_LIMIT = 300
FORMAL_LANE_CC = cc -O2 -mcx16
# Threads of the runs of the lane as built, every hardware thread when empty
FORMAL_LANE_THREADS ?=

# The lane as built is checked three times: with the context data of one
# flow, again with mode writes of that flow, and without data for the drain
# check, which does not finish in time with data. Every broken variant must
# stop on the property named here, not merely on some error.
FORMAL_LANE_FAULTS = 1 2 3 4 5 6 7 8 9 10 11
FORMAL_LANE_EXPECT_1 = match bit differs from the flows of its two positions
FORMAL_LANE_EXPECT_2 = fetched context held while an item of its flow is ahead
FORMAL_LANE_EXPECT_3 = window context differs from the sequential reference
FORMAL_LANE_EXPECT_4 = window context differs from the sequential reference
FORMAL_LANE_EXPECT_5 = engine context differs from the reference while the lane holds nothing of the flow
FORMAL_LANE_EXPECT_6 = deadlock
FORMAL_LANE_EXPECT_7 = window context differs from the sequential reference
FORMAL_LANE_EXPECT_8 = write-back accepted while a fetch of its flow is in flight
FORMAL_LANE_EXPECT_9 = engine context differs from the reference while the lane holds nothing of the flow
FORMAL_LANE_EXPECT_10 = invalidation bit set while its flow has an item in W or C or a fetch
FORMAL_LANE_EXPECT_11 = invalidation bit set while its flow has an item in W or C or a fetch
# Variants that need mode writes
FORMAL_LANE_MODE_FAULTS = 9 11
FORMAL_LANE_RUNS = data modes control $(addprefix fault,$(FORMAL_LANE_FAULTS))

.PHONY: model-lane model-lane-tools

model-lane-tools:
	@command -v rumur > /dev/null || { echo "model-lane: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "model-lane: cc not found"; exit 1; }

# VARIANTS
$(FORMAL_LANE_BUILD)/lane_data.m: $(FORMAL_LANE_MODEL)
	@mkdir -p $(FORMAL_LANE_BUILD)
	cp $< $@

$(FORMAL_LANE_BUILD)/lane_modes.m: $(FORMAL_LANE_MODEL)
	@mkdir -p $(FORMAL_LANE_BUILD)
	sed 's/^  MODES: false;/  MODES: true;/' $< > $@
	@grep -q '^  MODES: true;' $@ || { echo "model-lane: no MODES line to set in $<"; rm -f $@; exit 1; }

$(FORMAL_LANE_BUILD)/lane_control.m: $(FORMAL_LANE_MODEL)
	@mkdir -p $(FORMAL_LANE_BUILD)
	sed 's/^  DATA: true;/  DATA: false;/' $< > $@
	@grep -q '^  DATA: false;' $@ || { echo "model-lane: no DATA line to set in $<"; rm -f $@; exit 1; }

$(FORMAL_LANE_BUILD)/lane_fault%.m: $(FORMAL_LANE_MODEL)
	@mkdir -p $(FORMAL_LANE_BUILD)
	sed -e 's/^  FAULT: 0;$$/  FAULT: $*;/' \
	  $(if $(filter $*,$(FORMAL_LANE_MODE_FAULTS)),-e 's/^  MODES: false;/  MODES: true;/') $< > $@
	@grep -q '^  FAULT: $*;$$' $@ || { echo "model-lane: no FAULT line to set in $<"; rm -f $@; exit 1; }

$(FORMAL_LANE_BUILD)/lane_%.verifier: $(FORMAL_LANE_BUILD)/lane_%.m | model-lane-tools
	rumur --quiet $(if $(filter fault%,$*),--threads 1 --counterexample-trace full,$(if $(FORMAL_LANE_THREADS),--threads $(FORMAL_LANE_THREADS))) \
	  --output $(FORMAL_LANE_BUILD)/lane_$*.c $<
	$(FORMAL_LANE_CC) -o $@ $(FORMAL_LANE_BUILD)/lane_$*.c -lpthread

.PRECIOUS: $(FORMAL_LANE_BUILD)/lane_fault%.m $(FORMAL_LANE_BUILD)/lane_%.verifier

# RUNS
# The runs go one after another, so that each recorded run time has the
# whole machine.
model-lane-run-%: $(FORMAL_LANE_BUILD)/lane_%.verifier
	@log=$(FORMAL_LANE_BUILD)/lane_$*.log; \
	start=$$(date +%s.%N); \
	timeout $(FORMAL_LANE_LIMIT) $< > $$log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	seconds=$$(awk -v a=$$start -v b=$$end 'BEGIN { printf "%.1f", b - a }'); \
	echo "run time: $$seconds s" >> $$log; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules fired/p' $$log | tail -1); \
	case $* in fault*) expect='$(FORMAL_LANE_EXPECT_$(patsubst fault%,%,$*))' ;; *) expect= ;; esac; \
	if [ $$status -eq 124 ]; then \
	  result="FAIL, no verdict within $(FORMAL_LANE_LIMIT) s"; \
	elif [ -z "$$expect" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log && ! grep -q 'not hit' $$log; then \
	    result="pass, no error and every cover hit"; \
	  else \
	    result="FAIL, the lane as built reports an error or a cover not hit"; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -q 'error(s) found' $$log && grep -qF "$$expect" $$log; then \
	  result="pass, caught: $$expect"; \
	else \
	  result="FAIL, the broken variant was not caught"; \
	fi; \
	printf '%-8s %-10s %-34s %s\n' "$*" "$$seconds s" "$$states" "$$result" > $(FORMAL_LANE_BUILD)/lane_$*.result; \
	cat $(FORMAL_LANE_BUILD)/lane_$*.result; \
	case "$$result" in pass*) ;; *) echo "model-lane: see $$log"; exit 1 ;; esac

model-lane-run-modes: | model-lane-run-data
model-lane-run-control: | model-lane-run-modes
model-lane-run-fault1: | model-lane-run-control
model-lane-run-fault2: | model-lane-run-fault1
model-lane-run-fault3: | model-lane-run-fault2
model-lane-run-fault4: | model-lane-run-fault3
model-lane-run-fault5: | model-lane-run-fault4
model-lane-run-fault6: | model-lane-run-fault5
model-lane-run-fault7: | model-lane-run-fault6
model-lane-run-fault8: | model-lane-run-fault7
model-lane-run-fault9: | model-lane-run-fault8
model-lane-run-fault10: | model-lane-run-fault9
model-lane-run-fault11: | model-lane-run-fault10

model-lane: $(addprefix model-lane-run-,$(FORMAL_LANE_RUNS))
	cat $(patsubst %,$(FORMAL_LANE_BUILD)/lane_%.result,$(FORMAL_LANE_RUNS)) > $(FORMAL_LANE_BUILD)/summary.log
