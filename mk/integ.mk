INTEG_BUILD = $(BUILD)/integ
INTEG_RTL = rtl/normalizer_pkg.sv $(filter-out rtl/normalizer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
INTEG_MODELS = $(sort $(wildcard rtl/sim/*.sv))
INTEG_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

.PHONY: integ-lint integ-synth integ-units integ-pack

# LINT
# The whole image with the primitive models. The models set a time unit, so
# every other file needs the default one. The package holds the sizes of
# every unit and the image does not use all of them, so those are waived.
$(INTEG_BUILD)/lint.vlt:
	@mkdir -p $(dir $@)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*normalizer_pkg.sv"\n' > $@

integ-lint: $(INTEG_BUILD)/lint.vlt
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module normalizer_top $< \
	  $(INTEG_RTL) $(INTEG_MODELS) > $(INTEG_BUILD)/lint.log 2>&1 || { cat $(INTEG_BUILD)/lint.log; exit 1; }
	@echo "integ-lint: whole image clean"

# SYNTHESIS
# BB is known to Yosys only as a mapping rule, so it is read as a black box.
$(INTEG_BUILD)/bb_blackbox.v:
	@mkdir -p $(dir $@)
	echo '(* blackbox *) module BB(input I, input T, output O, inout B); endmodule' > $@

$(INTEG_BUILD)/flow/normalizer_top.json: $(INTEG_RTL) $(INTEG_BUILD)/bb_blackbox.v $(DP16KD_BLACKBOX)
	@mkdir -p $(dir $@)
	yosys -q -l $(INTEG_BUILD)/flow/synth.log \
	  -p "read_slang -v $(INTEG_CELLS) -v $(DP16KD_BLACKBOX) -v $(INTEG_BUILD)/bb_blackbox.v $(INTEG_RTL) --top normalizer_top" \
	  -p "synth_ecp5 -nowidelut -top normalizer_top -json $@" \
	  -p "tee -q -o $(INTEG_BUILD)/flow/synth_stat.txt stat"

integ-synth: $(INTEG_BUILD)/flow/normalizer_top.json

# UTILIZATION PER UNIT
# A second synthesis keeps the hierarchy, so that every unit instance has
# its own count. Optimization across unit boundaries is lost, so the sum is
# a little above the flat image.
$(INTEG_BUILD)/units/normalizer_top.json: $(INTEG_RTL) $(INTEG_BUILD)/bb_blackbox.v $(DP16KD_BLACKBOX)
	@mkdir -p $(dir $@)
	yosys -q -l $(INTEG_BUILD)/units/synth.log \
	  -p "read_slang --best-effort-hierarchy -v $(INTEG_CELLS) -v $(DP16KD_BLACKBOX) -v $(INTEG_BUILD)/bb_blackbox.v $(INTEG_RTL) --top normalizer_top" \
	  -p "synth_ecp5 -nowidelut -noflatten -top normalizer_top -json $@" \
	  -p "tee -q -o $(INTEG_BUILD)/units/stat.txt stat" \
	  -p "tee -q -o $(INTEG_BUILD)/units/stat.json stat -json"

integ-units: $(INTEG_BUILD)/units/normalizer_top.json

# PACKING
integ-pack: $(INTEG_BUILD)/flow/normalizer_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/normalizer.lpf --json $< \
	  --pack-only --log $(INTEG_BUILD)/flow/pack.log > /dev/null 2>&1 || { tail -20 $(INTEG_BUILD)/flow/pack.log; exit 1; }
	$(PYTHON) scripts/flow/utilization.py $(INTEG_BUILD)/flow/pack.log
