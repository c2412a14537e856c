# RELEASE
# Three streams run side by side, the image, the full-length kinds and the
# other checks, and each part is timed. The full SRAM T clear takes about
# 1.5 h, so tb-reset-full starts the third stream, which leaves each stream
# about two to three hours long by the earlier run records. make model runs
# as its two parts, model-lane and model-protocol.
# Every part runs even after an earlier one failed, and the record is
# written in any case, so that one run shows every result.
RELEASE_BUILD = $(BUILD)/release
RELEASE_IMAGE = synth pnr-seeds bitstream io-budget unit-utilization
RELEASE_LONG = tb-long-all
RELEASE_CHECKS = tb-reset-full model-lane model-protocol creditloop \
  verif-coverage verif-xstate verif-netlist units-ooc

.PHONY: release release-repro

release:
	@mkdir -p $(RELEASE_BUILD)
	status=0; \
	$(PYTHON) scripts/flow/release_parts.py --folder $(RELEASE_BUILD) --make "$(MAKE)" \
	  --stream "$(RELEASE_IMAGE)" --stream "$(RELEASE_LONG)" --stream "$(RELEASE_CHECKS)" || status=1; \
	$(PYTHON) scripts/flow/release_record.py --parts $(RELEASE_BUILD)/parts.tsv --flow $(FLOW_BUILD) \
	  --seed $(SEED) --seeds "$(SEEDS)" --top $(FLOW_TOP) --output $(RELEASE_BUILD)/record.rst || status=1; \
	exit $$status

# REPRODUCTION
# Two fresh clones of HEAD, each built to the committed seed's bitstream in
# a build folder of its own. The netlists and routed configurations are
# compared as well, to show where two runs part, but only the bitstreams
# must be equal.
REPRO_BUILD = $(abspath $(BUILD))/repro
REPRO_COMMIT = $(shell git rev-parse HEAD)

release-repro-%:
	rm -rf $(REPRO_BUILD)/$*
	@mkdir -p $(REPRO_BUILD)/$*
	git clone --quiet --no-checkout $(CURDIR) $(REPRO_BUILD)/$*/source
	git -C $(REPRO_BUILD)/$*/source checkout --quiet --detach $(REPRO_COMMIT)
	$(MAKE) --no-print-directory -C $(REPRO_BUILD)/$*/source BUILD=$(REPRO_BUILD)/$*/build SEED=$(SEED) bitstream \
	  > $(REPRO_BUILD)/$*/make.out 2>&1 || { tail -20 $(REPRO_BUILD)/$*/make.out; exit 1; }

release-repro:
	@[ -n "$(REPRO_COMMIT)" ] || { echo "release-repro: no git commit"; exit 1; }
	$(MAKE) --no-print-directory -j2 release-repro-first release-repro-second
	@cd $(REPRO_BUILD) && rm -f compare.txt && status=0 && \
	for file in flow/$(FLOW_TOP).json flow/seed$(SEED)/routed.config flow/seed$(SEED)/$(FLOW_TOP).bit; do \
	  first=$$(sha256sum < first/build/$$file | cut -d' ' -f1) && \
	  second=$$(sha256sum < second/build/$$file | cut -d' ' -f1) \
	    || { echo "missing $$file" >> compare.txt; status=1; continue; }; \
	  if [ "$$first" = "$$second" ]; then echo "same $$file $$first" >> compare.txt; \
	  else echo "differ $$file $$first $$second" >> compare.txt; \
	    case $$file in *.bit) status=1;; esac; fi; \
	done; \
	echo "commit $(REPRO_COMMIT)" >> compare.txt; cat compare.txt; \
	if [ $$status -ne 0 ]; then echo "release-repro: FAIL the two bitstreams differ or are missing"; exit 1; fi; \
	echo "release-repro: both clones pack the same bitstream"
