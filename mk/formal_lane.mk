FORMAL_LANE_BUILD = $(BUILD)/formal_lane
FORMAL_LANE_MODEL ?= formal/lane_cycle.m
FORMAL_LANE_LIMIT = 300
FORMAL_LANE_CC = cc -O2 -mcx16
# Threads of the runs of the lane as built, every hardware thread when empty
FORMAL_LANE_THREADS ?=

# The lane as built is checked five times. The data run has windows and
# invalidations of both flows. The two mode runs add mode writes, those to
# bypass on a flow that starts normal or those to normal on a flow that may
# start in bypass mode. The read run adds reads and a flow that may start in
# bypass mode. These three keep the other flow to one window at a time. The
# control run drops the context data and checks that the lane drains. Each
# run sets the constant lines named here.
FORMAL_LANE_SET_data =
FORMAL_LANE_SET_modes_bypass = MODES=true TO_NORMAL=false REFETCHES=false OTHER_ITEMS=1 OTHER_INVALIDATIONS=false
FORMAL_LANE_SET_modes_normal = MODES=true TO_BYPASS=false START_BYPASS=true REFETCHES=false OTHER_ITEMS=1 OTHER_INVALIDATIONS=false
FORMAL_LANE_SET_reads = READS=true START_BYPASS=true REFETCHES=false OTHER_ITEMS=1 OTHER_INVALIDATIONS=false
FORMAL_LANE_SET_control = DATA=false MODES=true READS=true REFETCHES=false OTHER_INVALIDATIONS=false

# Every broken variant must stop on the property named here, not merely on
# some error. A variant runs with the settings of the run named for it.
FORMAL_LANE_FAULTS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18
FORMAL_LANE_EXPECT_1 = match bit differs from the flows of its two positions
FORMAL_LANE_EXPECT_2 = fetched context held while an item of its flow is ahead
FORMAL_LANE_EXPECT_3 = window context differs from the sequential reference
FORMAL_LANE_EXPECT_4 = window context differs from the sequential reference
FORMAL_LANE_EXPECT_5 = marked item leaves W without a write-back
FORMAL_LANE_EXPECT_6 = deadlock
FORMAL_LANE_EXPECT_7 = window context differs from the sequential reference
FORMAL_LANE_EXPECT_8 = write-back accepted while a fetch of its flow is in flight
FORMAL_LANE_EXPECT_9 = engine context differs from the reference while the lane holds nothing of the flow
FORMAL_LANE_EXPECT_10 = invalidation bit set while its flow has an item in W or C or a fetch
FORMAL_LANE_EXPECT_11 = invalidation bit set while its flow has an item in W or C or a fetch
FORMAL_LANE_EXPECT_12 = flow in bypass mode with tail valid
FORMAL_LANE_EXPECT_13 = engine context differs from the reference while the lane holds nothing of the flow
FORMAL_LANE_EXPECT_14 = engine context differs from the reference while the lane holds nothing of the flow
FORMAL_LANE_EXPECT_15 = window context differs from the sequential reference
FORMAL_LANE_EXPECT_16 = read answer differs from the sequential reference at its place
FORMAL_LANE_EXPECT_17 = invalidation held in R for more than three cycles
FORMAL_LANE_EXPECT_18 = mark on an item missing from its result
FORMAL_LANE_RUN_5 = reads
FORMAL_LANE_RUN_9 = modes_normal
FORMAL_LANE_RUN_11 = modes_normal
FORMAL_LANE_RUN_12 = reads
FORMAL_LANE_RUN_13 = reads
FORMAL_LANE_RUN_15 = reads
FORMAL_LANE_RUN_16 = reads
FORMAL_LANE_RUNS = data modes_bypass modes_normal reads control $(addprefix fault,$(FORMAL_LANE_FAULTS))

formal_lane_settings = $(if $(filter fault%,$(1)),$(FORMAL_LANE_SET_$(or $(FORMAL_LANE_RUN_$(patsubst fault%,%,$(1))),data)) FAULT=$(patsubst fault%,%,$(1)),$(FORMAL_LANE_SET_$(1)))

.PHONY: model-lane model-lane-tools

model-lane-tools:
	@command -v rumur > /dev/null || { echo "model-lane: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "model-lane: cc not found"; exit 1; }

# VARIANTS
# Each setting rewrites one constant line, which must exist exactly once.
$(FORMAL_LANE_BUILD)/lane_%.m: $(FORMAL_LANE_MODEL) mk/formal_lane.mk
	@mkdir -p $(FORMAL_LANE_BUILD)
	cp $< $@.tmp
	@for setting in $(call formal_lane_settings,$*); do \
	  key=$${setting%%=*}; value=$${setting#*=}; \
	  count=$$(grep -c "^  $$key: " $@.tmp || true); \
	  [ "$$count" -eq 1 ] || { echo "model-lane: constant $$key found $$count times in $<"; rm -f $@.tmp; exit 1; }; \
	  sed -i "s/^  $$key: [^;]*;/  $$key: $$value;/" $@.tmp; \
	done
	mv $@.tmp $@

# The broken variants run on one thread, so that each stops on the same
# counterexample every time.
$(FORMAL_LANE_BUILD)/lane_%.verifier: $(FORMAL_LANE_BUILD)/lane_%.m | model-lane-tools
	rumur --quiet --pack-state off \
	  $(if $(filter fault%,$*),--threads 1 --counterexample-trace full,$(if $(FORMAL_LANE_THREADS),--threads $(FORMAL_LANE_THREADS))) \
	  --output $(FORMAL_LANE_BUILD)/lane_$*.c $<
	$(FORMAL_LANE_CC) -o $@ $(FORMAL_LANE_BUILD)/lane_$*.c -lpthread

.PRECIOUS: $(FORMAL_LANE_BUILD)/lane_%.m $(FORMAL_LANE_BUILD)/lane_%.verifier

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
	printf '%-13s %-10s %-34s %s\n' "$*" "$$seconds s" "$$states" "$$result" > $(FORMAL_LANE_BUILD)/lane_$*.result; \
	cat $(FORMAL_LANE_BUILD)/lane_$*.result; \
	case "$$result" in pass*) ;; *) echo "model-lane: see $$log"; exit 1 ;; esac

# One after another, in the order of FORMAL_LANE_RUNS
formal_lane_chain = $(if $(word 2,$(1)),$(eval model-lane-run-$(word 2,$(1)): | model-lane-run-$(word 1,$(1)))$(call formal_lane_chain,$(wordlist 2,999,$(1))))
$(call formal_lane_chain,$(FORMAL_LANE_RUNS))

model-lane: $(addprefix model-lane-run-,$(FORMAL_LANE_RUNS))
	cat $(patsubst %,$(FORMAL_LANE_BUILD)/lane_%.result,$(FORMAL_LANE_RUNS)) > $(FORMAL_LANE_BUILD)/summary.log
