VERIF_BUILD = $(BUILD)/verif
VERIF_JOBS ?= 4
VERIF_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5
VERIF_RTL = rtl/normalizer_pkg.sv $(filter-out rtl/normalizer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VERIF_MODELS = $(sort $(wildcard rtl/sim/*.sv))

.PHONY: verif-coverage verif-coverage-check-fails verif-assert-bad verif-xstate verif-xstate-check-fails verif-netlist

# LINE COVERAGE
# The pin-level testbench as CI builds it, with line coverage, over the CI
# cases. Every case writes its own counts, which are merged and reported per
# RTL file. The target fails below VERIF_COVERAGE_MINIMUM percent of the RTL
# lines, the simulation models counted apart.
VERIF_COVERAGE_MINIMUM ?= 90

$(VERIF_BUILD)/coverage/tb_top: $(TB_TOP_FILES) $(TB_RTL)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) --coverage-line --top-module tb_top $(TB_SHORT_PARAMETERS) -Mdir $(dir $@)obj -o ../tb_top \
	  $(TB_RTL) $(TB_TOP_FILES) > $(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

verif-coverage: $(VERIF_BUILD)/coverage/tb_top
	rm -rf $(VERIF_BUILD)/coverage/cases
	COVERAGE_BINARY=$(abspath $<) $(TB_PYTHON) $(TB_DIR)/run_cases.py --set short --jobs $(VERIF_JOBS) \
	  --binary scripts/verif/coverage_run.sh --build $(VERIF_BUILD)/coverage/cases | tee $(VERIF_BUILD)/coverage/cases.log
	cases=$$(grep -cE '^(PASS|FAIL) ' $(VERIF_BUILD)/coverage/cases.log); \
	  counts=$$(ls $(VERIF_BUILD)/coverage/cases/*/coverage.dat | wc -l); \
	  test $$cases -gt 0 && test $$counts -eq $$cases || { echo "verif-coverage: $$counts counts for $$cases cases"; exit 1; }
	verilator_coverage --write $(VERIF_BUILD)/coverage/merged.dat $(VERIF_BUILD)/coverage/cases/*/coverage.dat
	verilator_coverage --write-info $(VERIF_BUILD)/coverage/merged.info $(VERIF_BUILD)/coverage/merged.dat
	rm -rf $(VERIF_BUILD)/coverage/annotated
	verilator_coverage --annotate $(VERIF_BUILD)/coverage/annotated --annotate-min 1 \
	  $(VERIF_BUILD)/coverage/merged.dat > /dev/null
	$(PYTHON) scripts/verif/coverage_report.py $(VERIF_BUILD)/coverage/merged.info \
	  --minimum $(VERIF_COVERAGE_MINIMUM) > $(VERIF_BUILD)/coverage/report.txt; status=$$?; \
	  sed -n '/^RTL of the image/,/^$$/p;/^Simulation models/,/^$$/p;$$p' $(VERIF_BUILD)/coverage/report.txt; \
	  echo "verif-coverage: uncovered lines in $(VERIF_BUILD)/coverage/report.txt"; exit $$status

# The report must fail on counts that cover too little of the RTL.
verif-coverage-check-fails:
	@mkdir -p $(VERIF_BUILD)/coverage
	if $(PYTHON) scripts/verif/coverage_report.py tests/cases/verif_coverage_low.info \
	    > $(VERIF_BUILD)/coverage/low.txt 2>&1; then \
	  echo "verif-coverage-check-fails: low coverage accepted"; exit 1; fi
	tail -1 $(VERIF_BUILD)/coverage/low.txt | grep -q 'FAIL$$' || { cat $(VERIF_BUILD)/coverage/low.txt; exit 1; }
	@echo "verif-coverage-check-fails: low coverage rejected"

# ASSERTION ON A BAD INPUT
# A cell that names a slot out of hand-over order, built with the unit flags
# of the ingress benches, must stop on the RTL's own assertion.
$(VERIF_BUILD)/assert/verif_assert_core: tests/cases/verif_assert_core.sv $(INGRESS_CORE_RTL)
	@mkdir -p $(dir $@)
	$(INGRESS_VERILATOR) --top-module verif_assert_core -Mdir $(dir $@)obj -o ../verif_assert_core \
	  $(INGRESS_CORE_RTL) $< > $(dir $@)build.log 2>&1 || (tail -20 $(dir $@)build.log; exit 1)

verif-assert-bad: $(VERIF_BUILD)/assert/verif_assert_core
	if $< > $(VERIF_BUILD)/assert/run.log 2>&1; then cat $(VERIF_BUILD)/assert/run.log; \
	  echo "verif-assert-bad: the RTL assertion did not fire"; exit 1; fi
	grep -q 'Assertion failed.*ingress_core: descriptor slot' $(VERIF_BUILD)/assert/run.log \
	  || { cat $(VERIF_BUILD)/assert/run.log; exit 1; }
	@grep 'Assertion failed' $(VERIF_BUILD)/assert/run.log
	@echo "verif-assert-bad: the RTL assertion fired on the bad input"

CI_TARGETS += verif-assert-bad verif-coverage-check-fails
