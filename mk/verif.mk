VERIF_BUILD = $(BUILD)/verif
VERIF_JOBS ?= 4
VERIF_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5
VERIF_RTL = rtl/normalizer_pkg.sv $(filter-out rtl/normalizer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VERIF_MODELS = $(sort $(wildcard rtl/sim/*.sv))

.PHONY: verif-coverage verif-coverage-toggle verif-coverage-check-fails verif-assert-bad verif-xstate verif-xstate-check-fails verif-netlist \
  verif-netlist-yosys-ram

# LINE COVERAGE
# The pin-level testbench as CI builds it, with line coverage, over the CI
# cases. Every case meant to pass writes its own counts, which are merged and
# reported per RTL file. The target fails below VERIF_COVERAGE_MINIMUM percent
# of the RTL lines, the simulation models counted apart.
VERIF_COUNTS = $(TB_PYTHON) scripts/verif/coverage_counts.py
VERIF_COVERAGE_MINIMUM ?= 90

$(VERIF_BUILD)/coverage/tb_top: $(TB_TOP_FILES) $(TB_RTL)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) --coverage-line --top-module tb_top $(TB_SHORT_PARAMETERS) -Mdir $(dir $@)obj -o ../tb_top \
	  $(TB_RTL) $(TB_TOP_FILES) > $(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

verif-coverage: $(VERIF_BUILD)/coverage/tb_top
	rm -rf $(VERIF_BUILD)/coverage/cases
	COVERAGE_BINARY=$(abspath $<) $(TB_PYTHON) $(TB_DIR)/run_cases.py --set short --jobs $(VERIF_JOBS) \
	  --binary scripts/verif/coverage_run.sh --build $(VERIF_BUILD)/coverage/cases | tee $(VERIF_BUILD)/coverage/cases.log
	$(VERIF_COUNTS) $(VERIF_BUILD)/coverage/cases --output $(VERIF_BUILD)/coverage/counts.txt
	verilator_coverage --write $(VERIF_BUILD)/coverage/merged.dat $$(cat $(VERIF_BUILD)/coverage/counts.txt)
	verilator_coverage --write-info $(VERIF_BUILD)/coverage/merged.info $(VERIF_BUILD)/coverage/merged.dat
	rm -rf $(VERIF_BUILD)/coverage/annotated
	verilator_coverage --annotate $(VERIF_BUILD)/coverage/annotated --annotate-min 1 \
	  $(VERIF_BUILD)/coverage/merged.dat > /dev/null
	$(PYTHON) scripts/verif/coverage_report.py $(VERIF_BUILD)/coverage/merged.info \
	  --minimum $(VERIF_COVERAGE_MINIMUM) > $(VERIF_BUILD)/coverage/report.txt; status=$$?; \
	  sed -n '/^RTL of the image/,/^$$/p;/^Simulation models/,/^$$/p;$$p' $(VERIF_BUILD)/coverage/report.txt; \
	  echo "verif-coverage: uncovered lines in $(VERIF_BUILD)/coverage/report.txt"; exit $$status

# Toggle coverage from a build with line and toggle points, over the same
# cases. It is reported per file without a minimum, with the line figure of
# the same build beside it. Line coverage is made of Verilator's line and
# branch points, and the type filter takes one type at a time.
$(VERIF_BUILD)/toggle/tb_top: $(TB_TOP_FILES) $(TB_RTL)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) --coverage-line --coverage-toggle --top-module tb_top $(TB_SHORT_PARAMETERS) -Mdir $(dir $@)obj \
	  -o ../tb_top $(TB_RTL) $(TB_TOP_FILES) > $(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

verif-coverage-toggle: $(VERIF_BUILD)/toggle/tb_top
	rm -rf $(VERIF_BUILD)/toggle/cases
	COVERAGE_BINARY=$(abspath $<) $(TB_PYTHON) $(TB_DIR)/run_cases.py --set short --jobs $(VERIF_JOBS) \
	  --binary scripts/verif/coverage_run.sh --build $(VERIF_BUILD)/toggle/cases | tee $(VERIF_BUILD)/toggle/cases.log
	$(VERIF_COUNTS) $(VERIF_BUILD)/toggle/cases --output $(VERIF_BUILD)/toggle/counts.txt
	verilator_coverage --write $(VERIF_BUILD)/toggle/merged.dat $$(cat $(VERIF_BUILD)/toggle/counts.txt)
	verilator_coverage --filter-type toggle --write-info $(VERIF_BUILD)/toggle/toggle.info $(VERIF_BUILD)/toggle/merged.dat
	verilator_coverage --filter-type line --write-info $(VERIF_BUILD)/toggle/line.info $(VERIF_BUILD)/toggle/merged.dat
	verilator_coverage --filter-type branch --write-info $(VERIF_BUILD)/toggle/branch.info $(VERIF_BUILD)/toggle/merged.dat
	cat $(VERIF_BUILD)/toggle/branch.info >> $(VERIF_BUILD)/toggle/line.info
	$(PYTHON) scripts/verif/coverage_report.py --toggle $(VERIF_BUILD)/toggle/toggle.info > $(VERIF_BUILD)/toggle/report.txt
	$(PYTHON) scripts/verif/coverage_report.py --minimum $(VERIF_COVERAGE_MINIMUM) $(VERIF_BUILD)/toggle/line.info \
	  > $(VERIF_BUILD)/toggle/line_report.txt; test $$? -le 1
	cat $(VERIF_BUILD)/toggle/report.txt
	tail -1 $(VERIF_BUILD)/toggle/line_report.txt

# The report must fail on counts that cover too little of the RTL, and the
# merge on case folders where one case meant to pass has no counts and
# another has an empty file.
VERIF_MISSING = $(VERIF_BUILD)/coverage/missing

verif-coverage-check-fails:
	@mkdir -p $(VERIF_BUILD)/coverage
	if $(PYTHON) scripts/verif/coverage_report.py tests/cases/verif_coverage_low.info \
	    > $(VERIF_BUILD)/coverage/low.txt 2>&1; then \
	  echo "verif-coverage-check-fails: low coverage accepted"; exit 1; fi
	tail -1 $(VERIF_BUILD)/coverage/low.txt | grep -q 'FAIL$$' || { cat $(VERIF_BUILD)/coverage/low.txt; exit 1; }
	@echo "verif-coverage-check-fails: low coverage rejected"
	rm -rf $(VERIF_MISSING)
	names=$$($(VERIF_COUNTS) --names) || exit 1; \
	  for name in $$names; do mkdir -p $(VERIF_MISSING)/$$name; echo counts > $(VERIF_MISSING)/$$name/coverage.dat; done
	rm $(VERIF_MISSING)/smoke/coverage.dat
	: > $(VERIF_MISSING)/reset_reg/coverage.dat
	if $(VERIF_COUNTS) $(VERIF_MISSING) > $(VERIF_MISSING).txt 2>&1; then \
	  echo "verif-coverage-check-fails: missing counts accepted"; exit 1; fi
	grep -q 'FAIL no counts from smoke$$' $(VERIF_MISSING).txt && grep -q 'FAIL no counts from reset_reg$$' $(VERIF_MISSING).txt \
	  || { cat $(VERIF_MISSING).txt; exit 1; }
	@cat $(VERIF_MISSING).txt
	@echo "verif-coverage-check-fails: missing counts rejected"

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

# WRITTEN RTL
# BB is known to Yosys only as a mapping rule, so it is read as a black box.
$(VERIF_BUILD)/bb_blackbox.v:
	@mkdir -p $(dir $@)
	echo '(* blackbox *) module BB(input I, input T, output O, inout B); endmodule' > $@

# FOUR-STATE RUN
# Icarus 13 cannot parse the RTL as it is (named members in assignment
# patterns, a bit select of a function call, an unpacked array parameter),
# so Yosys elaborates it with the shortened SRAM T clear of the CI cases and
# writes it back as plain Verilog before any synthesis. The I/O and clock
# primitives stay instances of the simulation models.
$(VERIF_BUILD)/xstate/normalizer_top_rtl.v: $(VERIF_RTL) $(VERIF_BUILD)/bb_blackbox.v $(DP16KD_BLACKBOX)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o /dev/null -s normalizer_top $(VERIF_RTL) $(VERIF_MODELS) > $(dir $@)parse.log 2>&1 \
	  && echo "verif-xstate: Icarus parses the RTL as it is" \
	  || echo "verif-xstate: Icarus stops on the RTL as it is, see $(dir $@)parse.log"
	yosys -q -l $(dir $@)yosys.log \
	  -p "read_slang -v $(VERIF_CELLS)/cells_bb.v -v $(DP16KD_BLACKBOX) -v $(VERIF_BUILD)/bb_blackbox.v $(VERIF_RTL) --top normalizer_top \
	      -G CLEAR_WORDS_LOG2=$(TB_CLEAR_VALUE)" \
	  -p "proc; bwmuxmap; opt_clean" \
	  -p "write_verilog -noattr $@"

# The wrapper comes first, because its time scale is the one for the files
# after it that set none.
# The link FIFO RAMs are DP16KD instances in the written RTL and take the
# model in tb/verif.
$(VERIF_BUILD)/xstate/xstate.vvp: tb/verif/xstate_top.sv $(VERIF_BUILD)/xstate/normalizer_top_rtl.v $(TB_DIR)/qspi_host.sv \
  tb/verif/dp16kd_model.sv $(VERIF_MODELS)
	iverilog -g2012 -gassertions -o $@ -s xstate_top $^ > $(dir $@)build.log 2>&1 || { cat $(dir $@)build.log; exit 1; }

verif-xstate: $(VERIF_BUILD)/xstate/xstate.vvp
	vvp -n $< > $(VERIF_BUILD)/xstate/run.log 2>&1 || { cat $(VERIF_BUILD)/xstate/run.log; exit 1; }
	grep -q '^1 passed, 0 failed$$' $(VERIF_BUILD)/xstate/run.log || { cat $(VERIF_BUILD)/xstate/run.log; exit 1; }
	grep '^xstate:' $(VERIF_BUILD)/xstate/run.log

# An output forced to an unknown value must fail the run.
verif-xstate-check-fails: $(VERIF_BUILD)/xstate/xstate.vvp
	if vvp -n $< +force_x=20000 > $(VERIF_BUILD)/xstate/force.log 2>&1; then \
	  echo "verif-xstate-check-fails: the forced unknown was not caught"; exit 1; fi
	grep -q 'FAIL irq_n unknown in' $(VERIF_BUILD)/xstate/force.log || { cat $(VERIF_BUILD)/xstate/force.log; exit 1; }
	@grep 'FAIL irq_n unknown' $(VERIF_BUILD)/xstate/force.log
	@echo "verif-xstate-check-fails: the forced unknown was caught"

# NETLIST SMOKE TEST
# The synthesized image, with the SRAM T clear of the CI cases, in place of
# the RTL under the pin-level testbench. Yosys's ECP5 cell models are read
# from its share folder. Verilator cannot compile their I/O cell (a test of
# T against z), so the bidirectional cells are mapped onto tristate buffers
# of the same behaviour before the netlist is written. The merge of aliases
# after the map puts each buffer on its pin, because an alias written as an
# assignment would not carry the testbench's drive into the design.
# interleave keeps four lanes walking slot chains at once, which is where
# the slot walker's lane pick once differed between synthesis and Verilator.
VERIF_NETLIST_CASE ?= smoke interleave
VERIF_NETLIST_TIMEOUT ?= 36000

# The C++ of the flat netlist is compiled without optimization. At -Os its
# largest source groups were still compiling after more than an hour, while
# -O0 builds them in minutes.
VERIF_NETLIST_OPT ?= -O0

$(VERIF_BUILD)/netlist/normalizer_top.json: $(VERIF_RTL) $(VERIF_BUILD)/bb_blackbox.v $(DP16KD_BLACKBOX)
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log \
	  -p "read_slang -v $(VERIF_CELLS)/cells_bb.v -v $(DP16KD_BLACKBOX) -v $(VERIF_BUILD)/bb_blackbox.v $(VERIF_RTL) --top normalizer_top \
	      -G CLEAR_WORDS_LOG2=$(TB_CLEAR_VALUE)" \
	  -p "synth_ecp5 -nowidelut -top normalizer_top -json $@" \
	  -p "tee -q -o $(dir $@)stat.txt stat"

$(VERIF_BUILD)/netlist/netlist.v: $(VERIF_BUILD)/netlist/normalizer_top.json scripts/verif/trellis_io_sim.v
	yosys -q -l $(dir $@)write.log -p "read_json $<" -p "techmap -map scripts/verif/trellis_io_sim.v t:TRELLIS_IO" \
	  -p "opt_clean" -p "rename normalizer_top normalizer_top_netlist" -p "write_verilog -noattr $@"
	! grep -q 'TRELLIS_IO' $@

$(VERIF_BUILD)/netlist/sram_tap.sv: scripts/verif/netlist_tap.py
	@mkdir -p $(dir $@)
	$(PYTHON) $< $@

# The design taps of the RTL build reach into its hierarchy, which the flat
# netlist does not have, so the netlist build takes taps of its own.
VERIF_NETLIST_TB = $(subst $(TB_DIR)/design_taps.sv,tb/verif/netlist_taps.sv,\
  $(subst $(TB_DIR)/sram_tap.sv,$(VERIF_BUILD)/netlist/sram_tap.sv,$(TB_TOP_FILES)))

# The block RAMs take one of two DP16KD models: our own in tb/verif
# (VERIF_NETLIST_RAM=project) or the one in Yosys's cell file as installed
# (VERIF_NETLIST_RAM=yosys). The cell file is read as a library, whose
# modules yield to a model of the same name. A model that is only a black
# box stops the build, because the RAMs would read nothing and every case
# would run to its time-out.
VERIF_NETLIST_RAM ?= project
VERIF_NETLIST_RAM_MODEL = $(if $(filter project,$(VERIF_NETLIST_RAM)),tb/verif/dp16kd_model.sv)
VERIF_NETLIST_DIR = $(VERIF_BUILD)/netlist/$(VERIF_NETLIST_RAM)

$(VERIF_NETLIST_DIR)/tb_top: $(VERIF_BUILD)/netlist/netlist.v tb/verif/netlist_top.sv $(VERIF_NETLIST_RAM_MODEL) \
  $(VERIF_NETLIST_TB) $(VERIF_MODELS)
	@mkdir -p $(dir $@)
	@case "$(VERIF_NETLIST_RAM)" in project) ;; yosys) \
	  sed -n '/^module DP16KD(/,/^endmodule/p' $(VERIF_CELLS)/cells_sim.v | grep -Eq '^[[:space:]]*(always|assign)\b' \
	    || { echo "verif-netlist: FAIL the DP16KD of $(VERIF_CELLS)/cells_sim.v is a black box with no read or write"; exit 1; };; \
	  *) echo "verif-netlist: FAIL VERIF_NETLIST_RAM must be project or yosys"; exit 1;; esac
	$(TB_VERILATOR) --top-module tb_top $(TB_SHORT_PARAMETERS) +define+NETLIST_CLEAR_WORDS_LOG2=$(TB_CLEAR_VALUE) \
	  -MAKEFLAGS OPT_FAST=$(VERIF_NETLIST_OPT) -I$(VERIF_CELLS) -Mdir $(dir $@)obj -o ../tb_top \
	  $(VERIF_NETLIST_RAM_MODEL) -v $(VERIF_CELLS)/cells_sim.v \
	  $(filter-out rtl/sim/BB.sv,$(VERIF_MODELS)) $< tb/verif/netlist_top.sv $(VERIF_NETLIST_TB) \
	  > $(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)

verif-netlist: $(VERIF_NETLIST_DIR)/tb_top
	$(TB_PYTHON) $(TB_DIR)/run_cases.py --set short --binary $< --build $(VERIF_NETLIST_DIR)/cases \
	  --timeout $(VERIF_NETLIST_TIMEOUT) $(VERIF_NETLIST_CASE)

verif-netlist-yosys-ram:
	$(MAKE) --no-print-directory verif-netlist VERIF_NETLIST_RAM=yosys

CI_TARGETS += verif-assert-bad verif-coverage-check-fails
