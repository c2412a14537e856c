CREDITLOOP_BUILD = $(BUILD)/creditloop
CREDITLOOP_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: creditloop creditloop-test

creditloop:
	@mkdir -p $(CREDITLOOP_BUILD)
	$(CREDITLOOP_PYTHON) model/creditloop.py --out $(CREDITLOOP_BUILD)/results.txt

creditloop-test:
	@mkdir -p $(CREDITLOOP_BUILD)
	$(CREDITLOOP_PYTHON) -m pytest -q -p no:cacheprovider --junitxml=$(CREDITLOOP_BUILD)/pytest.xml model/tests/test_creditloop.py

CI_TARGETS += creditloop-test
