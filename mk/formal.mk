FORMAL_BUILD = $(BUILD)/formal
FORMAL_CASES = $(sort $(wildcard tests/cases/formal_protocol_*.txt))
FORMAL_SUDO = $(if $(filter 0,$(shell id -u)),,sudo)

# The protocol model is checked in six runs. The windows run has windows
# of all three flows and no other entries. The data runs with invalidations,
# reads and mode writes leave out the windows of lane 1, because with them
# invalidations alone passed five minutes. Reads and mode writes of the mode
# already set behave alike, so each of the modes and reads runs pairs one of
# them with mode changes. The bypass run starts flow f in bypass mode. The
# two control runs drop WSEQ, the tails and DISC, which never steer control,
# and check liveness, one with lane 1's windows and one with a deeper lane 0.
FORMAL_PROTOCOL_RUNS = \
  protocol_windows:INVALIDATIONS=false \
  protocol_modes:MODE_CHANGES=true,MODE_KEEPS=true,OTHER_LANE_WINDOWS=false \
  protocol_reads:READS=true,MODE_CHANGES=true,OTHER_LANE_WINDOWS=false \
  protocol_bypass:START_BYPASS=true,READS=true,MODE_KEEPS=true,OTHER_LANE_WINDOWS=false \
  protocol_control:DATA=false \
  protocol_deep:DATA=false,QUEUE_DEPTH=3,MODE_KEEPS=true,OTHER_LANE_WINDOWS=false

# Threads of the runs of the model as specified, every hardware thread when
# empty. The broken variants run on one thread.
FORMAL_THREADS ?=

.PHONY: model model-deps model-tools model-protocol

model-deps:
	@command -v rumur > /dev/null || { $(FORMAL_SUDO) apt-get update && $(FORMAL_SUDO) apt-get install -y rumur; }
	@command -v cc > /dev/null || { $(FORMAL_SUDO) apt-get update && $(FORMAL_SUDO) apt-get install -y gcc; }

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, run make model-deps"; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc not found, run make model-deps"; exit 1; }

# Both models run one after another, so that each recorded check time has
# the whole machine.
model: model-tools
	$(MAKE) --no-print-directory model-lane
	$(MAKE) --no-print-directory model-protocol

# Every run is tried, and the target fails at the end if any run failed.
model-protocol: model-tools
	@mkdir -p $(FORMAL_BUILD)
	@[ -n "$(FORMAL_CASES)" ] || { echo "model-protocol: no tests/cases/formal_protocol_*.txt"; exit 1; }
	@rm -f $(FORMAL_BUILD)/protocol_summary.log; \
	failed=0; \
	for run in $(FORMAL_PROTOCOL_RUNS); do \
	  name=$${run%%:*}; settings=$$(echo $${run#*:} | tr ',' ' '); \
	  out=$$(FORMAL_THREADS=$(FORMAL_THREADS) sh formal/run.sh clean protocol $$name $(FORMAL_BUILD) $$settings 2>&1) || failed=1; \
	  echo "$$out" >> $(FORMAL_BUILD)/protocol_summary.log; echo "$$out"; \
	done; \
	for case in $(FORMAL_CASES); do \
	  out=$$(sh formal/run.sh case $$case $(FORMAL_BUILD) 2>&1) || failed=1; \
	  echo "$$out" >> $(FORMAL_BUILD)/protocol_summary.log; echo "$$out"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "model-protocol: FAILED, see $(FORMAL_BUILD)/protocol_summary.log"; exit 1; fi; \
	echo "model-protocol: every run as required"
