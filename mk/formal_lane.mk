FORMAL_LANE_BUILD = $(BUILD)/formal_lane
FORMAL_LANE_MODEL ?= formal/lane_cycle.m
FORMAL_LANE_LIMIT = 300
FORMAL_LANE_CC = cc -O2 -mcx16

# Variant 0 is the design as specified. Every broken variant must stop on
# the property named here, not merely on some error.
FORMAL_LANE_FAULTS = 1 2 3 4 5 6
FORMAL_LANE_EXPECT_1 = fetched context held while an entry of its flow is ahead
FORMAL_LANE_EXPECT_2 = fetched context held while an entry of its flow is ahead
FORMAL_LANE_EXPECT_3 = window context differs from the sequential reference
FORMAL_LANE_EXPECT_4 = window context differs from the sequential reference
FORMAL_LANE_EXPECT_5 = engine context differs from the reference while the lane holds nothing of the flow
FORMAL_LANE_EXPECT_6 = deadlock

.PHONY: model-lane model-lane-tools

model-lane-tools:
	@command -v rumur > /dev/null || { echo "model-lane: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "model-lane: cc not found"; exit 1; }

# VARIANTS
$(FORMAL_LANE_BUILD)/lane_fault%.m: $(FORMAL_LANE_MODEL)
	@mkdir -p $(FORMAL_LANE_BUILD)
	sed 's/^  FAULT: 0;$$/  FAULT: $*;/' $< > $@
	@grep -q '^  FAULT: $*;$$' $@ || { echo "model-lane: no FAULT line to set in $<"; rm -f $@; exit 1; }

$(FORMAL_LANE_BUILD)/lane_fault%.verifier: $(FORMAL_LANE_BUILD)/lane_fault%.m | model-lane-tools
	rumur --quiet $(if $(filter-out 0,$*),--threads 1 --counterexample-trace full) --output $(FORMAL_LANE_BUILD)/lane_fault$*.c $<
	$(FORMAL_LANE_CC) -o $@ $(FORMAL_LANE_BUILD)/lane_fault$*.c -lpthread

.PRECIOUS: $(FORMAL_LANE_BUILD)/lane_fault%.m $(FORMAL_LANE_BUILD)/lane_fault%.verifier

# RUNS
# The runs go one after another, so that each recorded run time has the
# whole machine.
model-lane-variant-%: $(FORMAL_LANE_BUILD)/lane_fault%.verifier
	@log=$(FORMAL_LANE_BUILD)/lane_fault$*.log; \
	start=$$(date +%s.%N); \
	timeout $(FORMAL_LANE_LIMIT) $< > $$log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	seconds=$$(awk -v a=$$start -v b=$$end 'BEGIN { printf "%.1f", b - a }'); \
	echo "run time: $$seconds s" >> $$log; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules fired/p' $$log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  result="FAIL, no verdict within $(FORMAL_LANE_LIMIT) s"; \
	elif [ $* -eq 0 ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log && ! grep -q 'not hit' $$log; then \
	    result="pass, no error and every cover hit"; \
	  else \
	    result="FAIL, the model as specified reports an error or a cover not hit"; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -q 'error(s) found' $$log && grep -qF '$(FORMAL_LANE_EXPECT_$*)' $$log; then \
	  result="pass, caught: $(FORMAL_LANE_EXPECT_$*)"; \
	else \
	  result="FAIL, the broken variant was not caught"; \
	fi; \
	printf '%-8s %-10s %-34s %s\n' "fault $*" "$$seconds s" "$$states" "$$result" > $(FORMAL_LANE_BUILD)/lane_fault$*.result; \
	cat $(FORMAL_LANE_BUILD)/lane_fault$*.result; \
	case "$$result" in pass*) ;; *) echo "model-lane: see $$log"; exit 1 ;; esac

model-lane-variant-1: | model-lane-variant-0
model-lane-variant-2: | model-lane-variant-1
model-lane-variant-3: | model-lane-variant-2
model-lane-variant-4: | model-lane-variant-3
model-lane-variant-5: | model-lane-variant-4
model-lane-variant-6: | model-lane-variant-5

model-lane: model-lane-variant-0 $(addprefix model-lane-variant-,$(FORMAL_LANE_FAULTS))
	cat $(patsubst %,$(FORMAL_LANE_BUILD)/lane_fault%.result,0 $(FORMAL_LANE_FAULTS)) > $(FORMAL_LANE_BUILD)/summary.log
