MODEL_BUILD = $(BUILD)/model
MODEL_CASES = $(patsubst tests/cases/%.stim,$(MODEL_BUILD)/%.exp,$(filter-out tests/cases/ref_bad.stim,$(wildcard tests/cases/ref_*.stim)))
MODEL_SOURCES = $(wildcard model/normalizer_ref/*.py)
MODEL_PYTHON = PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: model-test model-cases

model-test: model-cases
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider --junitxml=$(MODEL_BUILD)/pytest.xml model/tests/test_ref_*.py

model-cases: $(MODEL_CASES)

$(MODEL_BUILD)/%.exp: tests/cases/%.stim $(MODEL_SOURCES)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -m normalizer_ref $< -o $@

CI_TARGETS += model-test
