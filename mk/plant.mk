.PHONY: plant-bugs

# PLANTED BUGS
# Every row of the table is planted in its own copy of the tree, and its
# check must fail there.
plant-bugs:
	$(PYTHON) scripts/plant/plant_bugs.py run --build $(abspath $(BUILD))/plant

CI_TARGETS += plant-bugs
