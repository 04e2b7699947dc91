# Hand-off views and the whole sign-off: both levels from the RTL to GDS, the
# sign-off command at each level, and the project's own checks

SIGNOFF_JOBS ?= $(NUM_CORES)
HANDOFF := $(BUILD)/handoff

.PHONY: handoff signoff signoff-slice signoff-top own-checks

# GDS, netlist, SPEF and SDC of both levels, and the slice's LEF and Liberty
handoff: $(BUILD)/mce_slice/final.gds $(BUILD)/tarberon_mce/final.gds $(SLICE_VIEW_FILES)
	rm -rf $(HANDOFF)
	for level in mce_slice tarberon_mce; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(BUILD)/$$level/final_*.spef $(HANDOFF)/$$level/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done
	cp $(SLICE_VIEW_FILES) $(HANDOFF)/mce_slice/

signoff-slice: $(BUILD)/mce_slice/final.gds
	signoff run signoff/mce_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: $(BUILD)/tarberon_mce/final.gds
	signoff run signoff/tarberon_mce.toml -j $(SIGNOFF_JOBS)

# Every step runs even when an earlier one fails, and the target fails at the
# end if any did; only SIGNOFF PASS counts as passed.
signoff: handoff
	scripts/run_signoff.sh $(SIGNOFF_JOBS)
