# RELEASE
# Every result of a release from the committed files, outside CI: the
# routed image on four seeds with the bitstream of the committed seed, the
# full-length runs, the protocol models, the release verification checks
# and every unit alone. The interface budget figures are read from the
# committed seed's routed image once it exists.
.PHONY: release
release: release-pnr tb-long-all tb-reset-full model model-lane creditloop \
  verif-coverage verif-xstate verif-netlist units-ooc
	$(MAKE) --no-print-directory io-budget
