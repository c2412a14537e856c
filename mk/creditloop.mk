CREDITLOOP_BUILD = $(BUILD)/creditloop
CREDITLOOP_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: creditloop creditloop-rtl creditloop-test

creditloop:
	@mkdir -p $(CREDITLOOP_BUILD)
	$(CREDITLOOP_PYTHON) model/creditloop.py --out $(CREDITLOOP_BUILD)/results.txt

# The same model with the figures the pin-level runs measured: pins to lane
# 0.18 us, a fetch 0.46 us beyond its 16 SRAM B words (run record "Context fetch time at the lane ports"), lane start to first
# header bit 0.32 us, SRAM B at its full word rate as the testbench's
# devices give it, fetch and write-back as jobs of their own, a link taking
# its next window while it still holds up to 2,048 bytes as the scheduler
# grants, and the testbench's host, which spends a returned credit at once
# and interleaves 16 channels (64 for aligned window ends). The take-in of a
# cell is not measured, so it is set to the latest that the 0.18 us lane entry
# allows, 0.116 us after the 64 ns cell.
CREDITLOOP_RTL = --ingress 0.18 --fetch 0.46 --egress 0.32 --sram-efficiency 1.0 --grant-bytes 2048 \
  --reaction 0 --split-jobs --links 2 --take-in 0.116

creditloop-rtl:
	@mkdir -p $(CREDITLOOP_BUILD)
	$(CREDITLOOP_PYTHON) model/creditloop.py $(CREDITLOOP_RTL) --channels 16 --scenario 1 --scenario 2 \
	  --scenario 3 --scenario 5 --scenario 6 --out $(CREDITLOOP_BUILD)/rtl.txt
	$(CREDITLOOP_PYTHON) model/creditloop.py $(CREDITLOOP_RTL) --channels 64 --scenario 4 \
	  --out $(CREDITLOOP_BUILD)/rtl_aligned.txt

creditloop-test:
	@mkdir -p $(CREDITLOOP_BUILD)
	$(CREDITLOOP_PYTHON) -m pytest -q -p no:cacheprovider --junitxml=$(CREDITLOOP_BUILD)/pytest.xml model/tests/test_creditloop.py

CI_TARGETS += creditloop-test
