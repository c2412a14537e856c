# DP16KD BLACK BOX
# Yosys declares DP16KD only in its simulation cell file, as a black box
# beside models that the front end cannot read, so the declaration is taken
# from that file as it is installed. The front end writes every declared
# parameter onto an instance, so the pin inversion settings, WID and
# INIT_DATA are left out, as on the RAMs that Yosys infers.
DP16KD_BLACKBOX = $(BUILD)/cells/dp16kd_blackbox.v
DP16KD_LEFT_OUT = parameter (((DI|DO|AD)[AB][0-9]+|CS[AB][0-9]|(CE|OCE|WE|RST)[AB])MUX|WID|INIT_DATA) =

$(DP16KD_BLACKBOX):
	@mkdir -p $(dir $@)
	{ echo '(* blackbox *)'; sed -n '/^module DP16KD(/,/^endmodule/p' $$(yosys-config --datdir)/ecp5/cells_sim.v \
	  | grep -Ev '$(DP16KD_LEFT_OUT)'; } > $@
	grep -q 'parameter REGMODE_B' $@ && grep -q '^endmodule' $@ || { rm -f $@; echo "$@: no DP16KD in cells_sim.v"; exit 1; }
