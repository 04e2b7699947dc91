# Hand-off views and the whole sign-off: both levels from the RTL to GDS, the
# sign-off command at each level, and the project's own checks

SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=
HANDOFF := $(BUILD)/handoff

.PHONY: handoff signoff signoff-slice signoff-top own-checks

# Hand-off views from the final databases: GDS, the netlists as routed and
# after the ECO and swap stages, SPEF at each corner, SDC of both modes, the slice's LEF
# and Liberty, the flat timing reports and the IR-drop reports that sign-off
# wrote. The top's SPEF holds its own nets; each slice copy takes the slice's
# SPEF of the same corner. A missing report stops the target.
handoff: $(BUILD)/mce_slice/final.gds $(BUILD)/tarberon_mce/final.gds $(SLICE_VIEW_FILES)
	rm -rf $(HANDOFF)
	for level in mce_slice tarberon_mce; do \
	  mkdir -p $(HANDOFF)/$$level/ir; \
	  cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final_*.spef $(HANDOFF)/$$level/ && \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$${level}_eco.v && \
	  LEVEL=$$level STAGE=6_2_route NETLIST=$(HANDOFF)/$$level/$${level}_routed.v \
	    $(OPENROAD) -log $(HANDOFF)/$$level/routed_netlist.log scripts/write_netlist.tcl && \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/ && \
	  cp $(BUILD)/signoff/$$level/ir/*.voltage.csv $(BUILD)/signoff/$$level/ir/*.current.csv \
	    $(BUILD)/signoff/$$level/ir/*.log $(HANDOFF)/$$level/ir/ || exit 1; \
	done
	cp $(SLICE_VIEW_FILES) $(HANDOFF)/mce_slice/
	mkdir -p $(HANDOFF)/flat_timing
	for run in func_slow func_fast shift_slow shift_fast; do \
	  mkdir -p $(HANDOFF)/flat_timing/$$run && \
	  cp $(BUILD)/flat_timing/$$run/setup.rpt $(BUILD)/flat_timing/$$run/hold.rpt \
	    $(BUILD)/flat_timing/$$run/result.txt $(HANDOFF)/flat_timing/$$run/ || exit 1; \
	done
	cp $(BUILD)/flat_timing/summary.txt $(HANDOFF)/flat_timing/

signoff-slice: $(BUILD)/mce_slice/final.gds
	signoff run signoff/mce_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: $(BUILD)/tarberon_mce/final.gds
	signoff run signoff/tarberon_mce.toml -j $(SIGNOFF_JOBS)

# Every step runs even when an earlier one fails, and the target fails at the
# end if any did; only SIGNOFF PASS counts as passed.
signoff: $(BUILD)/mce_slice/final.gds $(BUILD)/tarberon_mce/final.gds $(SLICE_VIEW_FILES)
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/run_signoff.sh $(SIGNOFF_JOBS); status=$$?; \
	$(MAKE) handoff || status=1; exit $$status
