PINS_BUILD := $(BUILD)/pins
PINS_LPF := constraints/normalizer.lpf
PINS_LEGAL_TOP := tests/cases/pins_legal_top.sv

.PHONY: pins-check pins-legal

# PIN PLAN CHECK
pins-check:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_pins.py

# NEXTPNR LEGALITY RUN
# The stand-in top is first held to the constraints, because nextpnr-ecp5
# silently ignores a LOCATE for a name that the netlist does not have.
pins-legal:
	mkdir -p $(PINS_BUILD)
	$(PYTHON) scripts/check_pins.py --top $(PINS_LEGAL_TOP)
	yosys -q -l $(PINS_BUILD)/yosys.log \
	  -p "read_slang $(PINS_LEGAL_TOP); synth_ecp5 -top normalizer_top -json $(PINS_BUILD)/legal.json"
	nextpnr-ecp5 -q --85k --package CABGA554 --speed 8 --lpf $(PINS_LPF) \
	  --json $(PINS_BUILD)/legal.json --textcfg $(PINS_BUILD)/legal.config --log $(PINS_BUILD)/nextpnr.log
	grep -Eq 'TRELLIS_IO: +175/' $(PINS_BUILD)/nextpnr.log || \
	  { echo "pins-legal: nextpnr did not place all 175 port bits"; exit 1; }
	ecppack $(PINS_BUILD)/legal.config $(PINS_BUILD)/legal.bit
	@echo "pins-legal: nextpnr-ecp5 and ecppack accept every pin and I/O standard"

CI_TARGETS += pins-check pins-legal
