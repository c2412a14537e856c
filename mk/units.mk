UNITS_BUILD = $(BUILD)/units
UNITS_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
UNITS_JOBS ?= 4
UNITS_TIMEOUT ?= 1800

.PHONY: units-ooc grant-levels

# OUT-OF-CONTEXT TIMING OF EVERY UNIT
# Each unit alone, every clock a third above its own: clk_core 120, clk_sram
# 177.8, clk_rx 166.7, clk_tx 200 and clk_reg 66.7 MHz (ref_clk 33.34 MHz
# for the clock unit, whose PLLs derive the rest). I/O cells cannot be placed
# out of context, so they and the I/O primitives are removed and the pin
# registers are timed as fabric registers. The link PHY is only ODDRX2F and
# clock cells, so it has no fabric logic to time.
UNITS_IO_CELLS = t:TRELLIS_IO t:ODDRX1F t:ODDRX2F t:DELAYF t:IDDRX2F t:ECLKSYNCB t:CLKDIVF

UNITS = ingress_rx ingress_core page_pool lane flow_state_engine sram_ctrl sram_ctrl_t egress_sched \
  link_tx link_monitor credit_port reg_block clock_reset egress_grant_path

UNIT_RTL_ingress_rx = $(INGRESS_RX_RTL)
UNIT_CLOCKS_ingress_rx = clk_rx:166.7 clk_core:120
# The receiver's clock comes from its clock cells, so the net they drove
# and the deserialized nibbles become inputs.
UNIT_EXTRA_ingress_rx = expose -input w:nibble w:clk_rx; expose w:delay_load_n w:delay_move w:delay_direction;

UNIT_RTL_ingress_core = $(INGRESS_CORE_RTL)
UNIT_CLOCKS_ingress_core = clk_core:120

UNIT_RTL_page_pool = $(INGRESS_POOL_RTL)
UNIT_CLOCKS_page_pool = clk_rx:166.7 clk_core:120

# With the two invalidation-bit RAMs in, the static placer stays at 16.7 %
# RAM overlap on the lane alone and had not finished after 18 minutes, so
# the lane alone is placed by the heap placer. The whole image still places
# statically.
UNIT_RTL_lane = $(LANE_RTL)
UNIT_CLOCKS_lane = clk_core:120
UNIT_PLACER_lane = heap

UNIT_RTL_flow_state_engine = $(LANE_RTL)
UNIT_CLOCKS_flow_state_engine = clk_core:120

UNIT_RTL_sram_ctrl = $(EGRESS_RTL)
UNIT_CLOCKS_sram_ctrl = clk_core:120 clk_sram:177.8

# SRAM T's controller, with the clear
UNIT_TOP_sram_ctrl_t = sram_ctrl
UNIT_PARAMETERS_sram_ctrl_t = -G CLEAR=1
UNIT_RTL_sram_ctrl_t = $(EGRESS_RTL)
UNIT_CLOCKS_sram_ctrl_t = clk_core:120 clk_sram:177.8

UNIT_RTL_egress_sched = $(EGRESS_RTL)
UNIT_CLOCKS_egress_sched = clk_core:120

UNIT_RTL_link_tx = $(EGRESS_RTL)
UNIT_CLOCKS_link_tx = clk_core:120 clk_tx:200

UNIT_RTL_link_monitor = $(EGRESS_RTL)
UNIT_CLOCKS_link_monitor = clk_core:120

UNIT_RTL_credit_port = $(EGRESS_RTL)
UNIT_CLOCKS_credit_port = clk_core:120

UNIT_RTL_reg_block = $(TOP_REG_RTL)
UNIT_CLOCKS_reg_block = clk_reg:66.7 clk_core:120 clk_rx:166.7 clk_tx:200

# The clock unit keeps its clock cells, which derive its clocks from ref_clk.
UNIT_RTL_clock_reset = $(TOP_CLOCK_RTL)
UNIT_CLOCKS_clock_reset = ref_clk:33.34 clk_rx:166.7
UNIT_REMOVE_clock_reset = t:TRELLIS_IO

# The four lanes' output buffers with the scheduler, where the grant runs
UNIT_RTL_egress_grant_path = rtl/normalizer_pkg.sv rtl/lane_out_buffer.sv rtl/egress_sched.sv \
  tests/cases/egress_grant_path.sv
UNIT_CLOCKS_egress_grant_path = clk_core:120

# Synthesis and place and route of one unit: name
define UNIT_RULES
$(UNITS_BUILD)/$(1).json: $$(UNIT_RTL_$(1)) $(DP16KD_BLACKBOX)
	@mkdir -p $(UNITS_BUILD)
	yosys -q -l $(UNITS_BUILD)/$(1).yosys.log \
	  -p "read_verilog -lib +/ecp5/cells_sim.v" \
	  -p "read_slang -v $(UNITS_CELLS) -v $(DP16KD_BLACKBOX) $$(UNIT_RTL_$(1)) --top $(or $(UNIT_TOP_$(1)),$(1)) $(UNIT_PARAMETERS_$(1))" \
	  -p "synth_ecp5 -top $(or $(UNIT_TOP_$(1)),$(1)) -nowidelut" \
	  -p "setattr -unset syn_useioff; delete $(or $(UNIT_REMOVE_$(1)),$(UNITS_IO_CELLS)); $(UNIT_EXTRA_$(1)) opt_clean" \
	  -p "tee -q -o $(UNITS_BUILD)/$(1).stat stat" \
	  -p "write_json $$@"

# A failed run is judged from its log, so that every unit is tried. A run
# past UNITS_TIMEOUT seconds is stopped and has no result.
$(UNITS_BUILD)/$(1).log: $(UNITS_BUILD)/$(1).json
	printf 'ctx.addClock("%s", %s)\n' $(subst :, ,$(UNIT_CLOCKS_$(1))) > $(UNITS_BUILD)/$(1).clocks.py
	-timeout $(UNITS_TIMEOUT) nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 \
	  --placer $(or $(UNIT_PLACER_$(1)),static) \
	  --pre-pack $(UNITS_BUILD)/$(1).clocks.py --json $$< --report $(UNITS_BUILD)/$(1).report.json \
	  --log $$@ > /dev/null 2>&1
endef

$(foreach unit,$(UNITS),$(eval $(call UNIT_RULES,$(unit))))

UNITS_LOGS = $(foreach unit,$(UNITS),$(UNITS_BUILD)/$(unit).log)
UNITS_COMMA := ,
UNITS_SPACE := $(subst ,, )
unit_clock_names = $(subst $(UNITS_SPACE),$(UNITS_COMMA),$(foreach clock,$(UNIT_CLOCKS_$(1)),$(firstword $(subst :, ,$(clock)))))

units-ooc:
	$(MAKE) --no-print-directory -j$(UNITS_JOBS) $(UNITS_LOGS)
	@rm -f $(UNITS_BUILD)/table.txt; failed=0; \
	$(foreach unit,$(UNITS),$(PYTHON) scripts/flow/timing_summary.py --table --clocks $(call unit_clock_names,$(unit)) \
	  $(UNITS_BUILD)/$(unit).log >> $(UNITS_BUILD)/table.txt || failed=1;) \
	cat $(UNITS_BUILD)/table.txt; \
	if [ $$failed -ne 0 ]; then echo "units-ooc: FAILED, a unit misses or has no result"; exit 1; fi; \
	echo "units-ooc: every unit meets its clocks"

# LUT levels of the grant path
# The deepest register paths of the lanes' output buffers with the
# scheduler, then those from the scheduler into a lane and those from a
# lane into the scheduler. A register that synthesis names after a port net
# is listed with its RTL file. The scheduler drives a lane only from its
# grant register and from beat_ready, made of its own registers, so no path
# runs from a lane through the scheduler back to a lane.
grant-levels: $(UNITS_BUILD)/egress_grant_path.json
	$(PYTHON) scripts/flow/lut_levels.py $< --top egress_grant_path --count 3
	$(PYTHON) scripts/flow/lut_levels.py $< --top egress_grant_path --count 3 --from scheduler \
	  --to lane_buffer --skip-file rtl/egress_sched.sv
	$(PYTHON) scripts/flow/lut_levels.py $< --top egress_grant_path --count 3 --from lane_buffer \
	  --to scheduler --skip-file rtl/lane_out_buffer.sv
