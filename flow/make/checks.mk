# Targets of the finished levels that signoff does not measure: utilization,
# SLVT share and channels, clock tree, and flat timing. Each check is also
# shown failing on a bad copy of its input, built under checks_bad.
BUILD ?= build
OPENROAD ?= openroad -no_init -no_splash -exit
STA := sta -no_init -no_splash -exit
SLICE_VIEWS ?= $(BUILD)/mce_slice/views
CHECKS_BAD := $(BUILD)/checks_bad
LEVELS := mce_slice tarberon_mce
CORNER_SPEFS = $(foreach corner,slow fast typical,$(BUILD)/$(1)/final_$(corner).spef)

.PHONY: check-targets check-targets-bad check-clock-tree check-clock-tree-cts check-clock-tree-bad flat-timing flat-timing-bad \
	check-eco-wires check-eco-wires-bad check-swap-wires check-swap-bad

check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== $$level"; \
	  LEVEL=$$level FINAL_DIR=$(BUILD)/$$level $(OPENROAD) scripts/check_targets.tcl || status=1; \
	done; \
	exit $$status

# SLVT past the limit at both levels, a shrunken slice core and a widened
# channel at the top
check-targets-bad: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	@mkdir -p $(CHECKS_BAD)
	@for level in $(LEVELS); do \
	  LEVEL=$$level FINAL_DIR=$(BUILD)/$$level BAD_DIR=$(CHECKS_BAD)/$$level \
	    $(OPENROAD) -log $(CHECKS_BAD)/$$level.targets_input.log scripts/make_bad_targets.tcl > /dev/null || exit 1; \
	  LEVEL=$$level FINAL_DIR=$(CHECKS_BAD)/$$level $(OPENROAD) scripts/check_targets.tcl > $(CHECKS_BAD)/$$level.targets.log 2>&1; \
	  echo "$$?" > $(CHECKS_BAD)/$$level.targets.status; \
	done
	@grep -h '^FAIL' $(CHECKS_BAD)/*.targets.log
	@if [ "$$(cat $(CHECKS_BAD)/mce_slice.targets.status)" = 1 ] && \
	    [ "$$(cat $(CHECKS_BAD)/tarberon_mce.targets.status)" = 1 ] && \
	    grep -q '^FAIL utilization' $(CHECKS_BAD)/mce_slice.targets.log && \
	    grep -q '^FAIL slvt' $(CHECKS_BAD)/mce_slice.targets.log && \
	    grep -q '^FAIL slvt' $(CHECKS_BAD)/tarberon_mce.targets.log && \
	    grep -q '^FAIL channel u_slice\[0\] to u_slice\[2\]' $(CHECKS_BAD)/tarberon_mce.targets.log; then \
	  echo "target check failed the bad layouts, as it must"; \
	else \
	  echo "target check missed a fault in the bad layouts"; exit 1; \
	fi

check-clock-tree: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(call CORNER_SPEFS,$(level))) \
	$(foreach corner,slow fast typical,$(SLICE_VIEWS)/mce_slice_$(corner).lib)
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== $$level"; \
	  LEVEL=$$level FINAL_DIR=$(BUILD)/$$level SLICE_VIEWS=$(SLICE_VIEWS) SLICE_CLOCK_FIGURES=$(BUILD)/mce_slice/clock_tree.txt \
	    $(OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# The top's tree on the clock-tree stage's database, on placement estimates,
# before routing
check-clock-tree-cts: $(BUILD)/tarberon_mce/5_cts.odb \
	$(foreach corner,slow fast typical,$(SLICE_VIEWS)/mce_slice_$(corner).lib)
	LEVEL=tarberon_mce FINAL_DIR=$(BUILD)/tarberon_mce CLOCK_TREE_STAGE=5_cts SLICE_VIEWS=$(SLICE_VIEWS) \
	  SLICE_CLOCK_FIGURES=$(BUILD)/mce_slice/clock_tree.txt $(OPENROAD) scripts/check_clock_tree.tcl

# A slice leaf buffer without its input, and a top whose row 2 spine tap
# runs eight buffers late. Each fault must fail at every corner in both modes.
check-clock-tree-bad: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(call CORNER_SPEFS,$(level))) \
	$(foreach corner,slow fast typical,$(SLICE_VIEWS)/mce_slice_$(corner).lib)
	@mkdir -p $(CHECKS_BAD)
	@for level in $(LEVELS); do \
	  LEVEL=$$level FINAL_DIR=$(BUILD)/$$level BAD_DIR=$(CHECKS_BAD)/$$level SLICE_VIEWS=$(SLICE_VIEWS) \
	    $(OPENROAD) -log $(CHECKS_BAD)/$$level.clock_input.log scripts/make_bad_clock_tree.tcl > /dev/null || exit 1; \
	  LEVEL=$$level FINAL_DIR=$(CHECKS_BAD)/$$level SLICE_VIEWS=$(SLICE_VIEWS) SLICE_CLOCK_FIGURES=$(BUILD)/mce_slice/clock_tree.txt \
	    $(OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS_BAD)/$$level.clock.log 2>&1; \
	  echo "$$?" > $(CHECKS_BAD)/$$level.clock.status; \
	done
	@grep -h '^FAIL' $(CHECKS_BAD)/*.clock.log
	@if [ "$$(cat $(CHECKS_BAD)/mce_slice.clock.status)" = 1 ] && \
	    [ "$$(cat $(CHECKS_BAD)/tarberon_mce.clock.status)" = 1 ] && \
	    [ "$$(grep -c '^FAIL .*reached by no clock' $(CHECKS_BAD)/mce_slice.clock.log)" = 6 ] && \
	    [ "$$(grep -c '^FAIL [a-z]* [a-z]*: row2: spine registers .* -[0-9.]* ps, limit' $(CHECKS_BAD)/tarberon_mce.clock.log)" = 6 ]; then \
	  echo "clock tree check failed the bad trees at every corner in both modes, as it must"; \
	else \
	  echo "clock tree check missed a fault in the bad trees"; exit 1; \
	fi

flat-timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(call CORNER_SPEFS,$(level)))
	SLICE_DIR=$(BUILD)/mce_slice TOP_DIR=$(BUILD)/tarberon_mce FLAT_DIR=$(BUILD)/flat_timing \
	  $(STA) scripts/flat_timing.tcl

# u_slice[5] with three times its resistance and capacitance, in functional
# mode at the slow corner. That copy must have the most failing setup
# endpoints of all copies, and every copy must stay annotated.
flat-timing-bad: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(call CORNER_SPEFS,$(level)))
	SLICE_DIR=$(BUILD)/mce_slice BAD_DIR=$(CHECKS_BAD)/mce_slice_scaled CORNERS=slow \
	  $(STA) scripts/make_bad_flat_timing.tcl
	@SLICE_DIR=$(BUILD)/mce_slice SLICE_DIR_5=$(CHECKS_BAD)/mce_slice_scaled TOP_DIR=$(BUILD)/tarberon_mce \
	  FLAT_DIR=$(CHECKS_BAD)/flat_timing FLAT_MODES=func FLAT_CORNERS=slow \
	  $(STA) scripts/flat_timing.tcl > $(CHECKS_BAD)/flat_timing.log 2>&1; \
	status=$$?; \
	grep '^func slow' $(CHECKS_BAD)/flat_timing.log; \
	if [ $$status -eq 1 ] && grep -q '^func slow: FAIL setup' $(CHECKS_BAD)/flat_timing.log && \
	    ! grep -q '^func slow: FAIL \(link\|parasitics\)' $(CHECKS_BAD)/flat_timing.log && \
	    grep '^func slow: FAIL setup' $(CHECKS_BAD)/flat_timing.log | grep -o 'u_slice\[[0-9]*\] [0-9]*' | head -n 1 | grep -q '^u_slice\[5\] '; then \
	  echo "flat timing failed the slice copy with scaled parasitics, as it must"; \
	else \
	  echo "flat timing missed the scaled parasitics of u_slice[5] (status $$status)"; exit 1; \
	fi

# Bump feed points in the top's sign-off configuration against a fresh
# generation from its grid, and the same comparison failing on a copy with
# one VSS point moved by a strap pitch
.PHONY: bump-sources-check bump-sources-check-bad
bump-sources-check: $(BUILD)/tarberon_mce/3_pdn.odb
	LEVEL=tarberon_mce STAGE=3_pdn SOURCES_FILE=$(BUILD)/tarberon_mce/bump_sources.txt \
	  $(OPENROAD) scripts/bump_sources.tcl > /dev/null
	grep '^sources\.' signoff/tarberon_mce.toml | diff - $(BUILD)/tarberon_mce/bump_sources.txt
	@echo "bump sources match the grid"

bump-sources-check-bad: bump-sources-check
	sed 's/\["M9", 4.540, 58.800\]/["M9", 26.140, 58.800]/' signoff/tarberon_mce.toml > $(CHECKS_BAD)/bump_sources.toml
	@if grep '^sources\.' $(CHECKS_BAD)/bump_sources.toml | diff -q - $(BUILD)/tarberon_mce/bump_sources.txt > /dev/null; then \
	  echo "bump source comparison passed a moved point"; exit 1; \
	else \
	  echo "bump source comparison failed the moved point, as it must"; \
	fi

# Wires of the nets that the ECO stage did not release, unchanged from the
# routed database
check-eco-wires: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_eco.odb)
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== $$level"; \
	  LEVEL=$$level $(OPENROAD) flow/scripts/check_wires.tcl || status=1; \
	done; \
	exit $$status

# the global-routing database as the ECO's result, in which every net has
# lost its wire
check-eco-wires-bad: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_eco.odb)
	@mkdir -p $(CHECKS_BAD)
	@for level in $(LEVELS); do \
	  LEVEL=$$level AFTER=$(BUILD)/$$level/6_1_grt.odb $(OPENROAD) flow/scripts/check_wires.tcl \
	    > $(CHECKS_BAD)/$$level.wires.log 2>&1; \
	  echo "$$?" > $(CHECKS_BAD)/$$level.wires.status; \
	done
	@grep -h '^check_wires: [0-9]' $(CHECKS_BAD)/*.wires.log
	@if [ "$$(cat $(CHECKS_BAD)/mce_slice.wires.status)" = 1 ] && \
	    [ "$$(cat $(CHECKS_BAD)/tarberon_mce.wires.status)" = 1 ] && \
	    grep -q '^check_wires: FAIL' $(CHECKS_BAD)/mce_slice.wires.log && \
	    grep -q '^check_wires: FAIL' $(CHECKS_BAD)/tarberon_mce.wires.log; then \
	  echo "wire check failed the databases without wires, as it must"; \
	else \
	  echo "wire check missed the lost wires"; exit 1; \
	fi

# The swap stage changes masters only: every net keeps its wire from the
# ECO's database to the swap's, none released. The script's failure on a bad
# input is check-eco-wires-bad's.
check-swap-wires: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_swap.odb)
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== $$level"; \
	  : > $(BUILD)/$$level/7_swap_released.txt; \
	  LEVEL=$$level BEFORE=$(BUILD)/$$level/7_eco.odb AFTER=$(BUILD)/$$level/7_swap.odb \
	    RELEASED=$(BUILD)/$$level/7_swap_released.txt $(OPENROAD) flow/scripts/check_wires.tcl || status=1; \
	done; \
	exit $$status

# The swap stage on the top's ECO database with no rounds allowed, in a copy
# of the tree under checks_bad, must stop on the setup miss that it leaves.
SWAP_BAD := $(CHECKS_BAD)/swap
check-swap-bad: $(BUILD)/tarberon_mce/7_eco.odb
	@rm -rf $(SWAP_BAD) && mkdir -p $(SWAP_BAD)/build/tarberon_mce $(SWAP_BAD)/build/mce_slice
	@ln -s $(abspath flow) $(abspath constraints) $(SWAP_BAD)/
	@ln -s $(abspath $(SLICE_VIEWS)) $(SWAP_BAD)/build/mce_slice/views
	@ln -s $(abspath $(BUILD)/tarberon_mce/7_eco.odb) $(abspath $(BUILD)/tarberon_mce/7_eco.spef) \
	  $(SWAP_BAD)/build/tarberon_mce/
	@echo 'set swap_rounds 0; source flow/scripts/swap.tcl' > $(SWAP_BAD)/no_rounds.tcl
	@cd $(SWAP_BAD) && LEVEL=tarberon_mce $(OPENROAD) no_rounds.tcl > swap.log 2>&1; \
	  status=$$?; grep -h '^swap: \(before\|after\)\|still missed' swap.log; \
	  if [ $$status -ne 0 ] && grep -q 'setup still missed after 0 rounds' swap.log \
	    && [ ! -e build/tarberon_mce/7_swap.odb ]; then \
	    echo "check-swap-bad: the stage stopped on the bad input, as it must"; \
	  else \
	    echo "check-swap-bad: FAIL, the stage did not stop on the bad input"; exit 1; \
	  fi
