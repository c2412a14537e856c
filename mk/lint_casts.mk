CASTS_BUILD = $(BUILD)/casts
CASTS_CHECK = $(PYTHON) scripts/lint_casts.py
CASTS_CASES = tests/cases/casts

.PHONY: lint-casts lint-casts-check-fails

# SIGNED CAST INDICES
# The cell black boxes are read as in synthesis, so that slang elaborates
# the same design.
lint-casts: $(FLOW_BUILD)/bb_blackbox.v $(DP16KD_BLACKBOX)
	$(CASTS_CHECK) --work $(CASTS_BUILD)/rtl --library $(ECP5_CELLS) --library $(DP16KD_BLACKBOX) --library $< $(RTL_FILES)

# PLANTED CASES
# The bad file's lines that end in the comment "signed" must be reported,
# and no other line. A file that does not parse, an index that is not
# elaborated and a missing Yosys must each stop the check with status 2.
lint-casts-check-fails:
	@mkdir -p $(CASTS_BUILD)
	$(CASTS_CHECK) --work $(CASTS_BUILD)/unsigned $(CASTS_CASES)_unsigned_index.sv
	status=0; $(CASTS_CHECK) --work $(CASTS_BUILD)/signed $(CASTS_CASES)_signed_index.sv \
	  > $(CASTS_BUILD)/signed.txt || status=$$?; cat $(CASTS_BUILD)/signed.txt; \
	  [ $$status -eq 1 ] || { echo "lint-casts-check-fails: the bad file gave status $$status, not 1"; exit 1; }
	grep -n '// signed$$' $(CASTS_CASES)_signed_index.sv | cut -d: -f1 > $(CASTS_BUILD)/expected.txt
	sed -n 's|^$(CASTS_CASES)_signed_index.sv:\([0-9]*\):.*|\1|p' $(CASTS_BUILD)/signed.txt \
	  > $(CASTS_BUILD)/reported.txt
	diff $(CASTS_BUILD)/expected.txt $(CASTS_BUILD)/reported.txt || \
	  { echo "lint-casts-check-fails: the reported lines are not the marked ones"; exit 1; }
	for case in unparsed untaken_branch; do \
	  status=0; $(CASTS_CHECK) --work $(CASTS_BUILD)/$$case $(CASTS_CASES)_$$case.sv || status=$$?; \
	  [ $$status -eq 2 ] || { echo "lint-casts-check-fails: $$case gave status $$status, not 2"; exit 1; }; \
	done
	status=0; $(CASTS_CHECK) --work $(CASTS_BUILD)/no_yosys --yosys $(CASTS_BUILD)/no_yosys/yosys \
	  $(CASTS_CASES)_signed_index.sv || status=$$?; \
	  [ $$status -eq 2 ] || { echo "lint-casts-check-fails: a missing Yosys gave status $$status, not 2"; exit 1; }
	@echo "lint-casts-check-fails: every planted index is reported, and a check that cannot run fails"

CI_TARGETS += lint-casts lint-casts-check-fails
