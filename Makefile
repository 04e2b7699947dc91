NUM_CORES ?= 6
BUILD := build
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys
export NUM_CORES

RTL := rtl/mce_pkg.sv $(filter-out rtl/mce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The slice reads only its own hierarchy, so that a change in the spine leaves
# the hardened slice as it is. Synthesis stops on a module missing here.
SLICE_RTL := rtl/mce_pkg.sv $(addprefix rtl/,mce_bank.sv mce_bridge.sv \
	mce_clock_gate.sv mce_exp.sv mce_fp_add.sv mce_fp_booth.sv mce_fp_cmp.sv \
	mce_fp_fix.sv mce_fp_lzc.sv mce_fp_mul.sv mce_fp_prefix_add.sv mce_icdf.sv \
	mce_payoff.sv mce_rsqrt.sv mce_slice.sv mce_slice_ctrl.sv mce_sobol.sv \
	mce_sram_128x64.sv mce_sram_256x128.sv mce_sram_256x32.sv mce_sram_256x64.sv \
	mce_stepper.sv mce_xreq.sv)
# The top reads its spine's files and the slice as a black box from its views,
# so a change inside the slice alone leaves the top's netlist as it is.
TOP_RTL := rtl/mce_pkg.sv $(addprefix rtl/,mce_apb_regs.sv mce_cdc_handshake.sv \
	mce_clock_gate.sv mce_dispatch.sv mce_reduce.sv mce_spine_access.sv \
	mce_spine_row.sv mce_spine_stage.sv mce_sync.sv mce_xbar.sv mce_xbar_port.sv \
	mce_xbar_queue.sv tarberon_mce.sv)
KIT_DIR := /opt/orfs/flow/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
PYTHON_EXE ?= /opt/eda/bin/python3
KIT_LIBS := $(BUILD)/kit/lib
FLOW_COMMON := flow/asap7.tcl $(sort $(wildcard flow/lib/*.tcl))
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(KIT_DIR)/lef/$(sram).lef)
KIT_GDS := $(foreach flavour,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
ABSTRACT_STAGE ?= final
ABSTRACT_KEY_4_place := place
ABSTRACT_KEY_5_cts := cts
ABSTRACT_KEY_6_1_grt := grt
ABSTRACT_KEY_final := final

.PHONY: all slice-synth slice-floorplan slice-pdn slice-global slice-place \
	slice-cts slice-grt slice-route slice-eco slice-swap slice-final \
	top-synth top-floorplan top-pdn top-global top-place \
	top-cts top-grt top-route top-eco top-swap top-final \
	ci-flow abstract floorplan-check floorplan-check-bad floorplan-check-top \
	floorplan-check-top-bad clean-slice clean-top FORCE

all: slice-place top-place

# Yosys and ABC read plain Liberty
$(KIT_LIBS)/.unpacked:
	@mkdir -p $(@D)
	for lib in $(KIT_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gunzip -c $$lib > $(@D)/$$name ;; *) cp $$lib $(@D)/$$name ;; esac; \
	done
	touch $@

# A stage's key holds the hash of its inputs: the general part of the level's
# setup.tcl and the stage's own section, its scripts and the key of the stage
# before (for the floorplan, the netlist itself). Keys are rewritten only when
# that hash changes, so a stage reruns when the content of its inputs changes,
# whatever the file dates: other files a recipe reads are order-only. Built
# files among the inputs (the slice's views and GDS at the top) are made
# before the key is taken, so that a clean build keys on their content.
setup_section = awk -v want="$(2)" '/^\# (synthesis|floorplan|power grid|placement|clock tree|routing|eco|swap|final)/ {section = $$0} section == "" || index(section, "\# " want) == 1' flow/$(1)/setup.tcl

define stage_key
$(BUILD)/$(1)/$(2).key: $(4) $(filter $(BUILD)/%,$(5)) FORCE
	@mkdir -p $$(@D)
	@{ $$(call setup_section,$(1),$(3)); cat $(5) $(4); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# slice views that the top reads
SLICE_VIEWS := $(BUILD)/mce_slice/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/mce_slice.lef $(foreach corner,slow fast typical,$(SLICE_VIEWS)/mce_slice_$(corner).lib)

# stages of one level: $(1) level, $(2) extra inputs of the floorplan, $(3) of
# synthesis, $(4) GDS and $(5) LEF of its blocks, $(6) its RTL
define level_flow
$(eval $(call stage_key,$(1),synth,synthesis,,$(6) flow/scripts/synth.tcl flow/asap7.tcl $(3)))
$(eval $(call stage_key,$(1),floorplan,floorplan,$(BUILD)/$(1)/1_synth.v,flow/scripts/floorplan.tcl flow/$(1)/floorplan.tcl constraints/$(1)_func.sdc $(FLOW_COMMON) $(2)))
$(eval $(call stage_key,$(1),pdn,power grid,$(BUILD)/$(1)/floorplan.key,flow/scripts/pdn.tcl flow/$(1)/grid.tcl))
$(eval $(call stage_key,$(1),global,placement,$(BUILD)/$(1)/pdn.key,flow/scripts/global.tcl $(wildcard flow/$(1)/fences.tcl flow/$(1)/scan.tcl)))
$(eval $(call stage_key,$(1),place,placement,$(BUILD)/$(1)/global.key,flow/scripts/place.tcl))
$(eval $(call stage_key,$(1),cts,clock tree,$(BUILD)/$(1)/place.key,flow/scripts/clock.tcl flow/$(1)/clock.tcl))
$(eval $(call stage_key,$(1),grt,routing,$(BUILD)/$(1)/cts.key,flow/scripts/global_route.tcl))
$(eval $(call stage_key,$(1),route,routing,$(BUILD)/$(1)/grt.key,flow/scripts/detail_route.tcl))
$(eval $(call stage_key,$(1),eco,eco,$(BUILD)/$(1)/route.key,flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl flow/$(1)/eco.tcl))
$(eval $(call stage_key,$(1),swap,swap,$(BUILD)/$(1)/eco.key,flow/scripts/swap.tcl))
$(eval $(call stage_key,$(1),final,final,$(BUILD)/$(1)/swap.key,flow/scripts/final.tcl flow/scripts/stream.py $(4)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.key | $(KIT_LIBS)/.unpacked $(3)
	LEVEL=$(1) OUT=$(BUILD)/$(1) KIT_LIBS=$(KIT_LIBS) RTL="$(6)" \
	  $(YOSYS) -q -l $(BUILD)/$(1)/synth.log -c flow/scripts/synth.tcl
	@cells=$$$$(awk '/ cells$$$$/ {print $$$$1; exit}' $(BUILD)/$(1)/synth_stat.txt); \
	  echo "$$$$cells" > $(BUILD)/$(1)/synth_cells.txt; \
	  test -f $(BUILD)/$(1)/first_synth_cells.txt || echo "$$$$cells" > $(BUILD)/$(1)/first_synth_cells.txt; \
	  echo "$(1): $$$$cells cells after synthesis"

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.key | $(2)
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/2_floorplan.log flow/scripts/floorplan.tcl

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.key $(BUILD)/$(1)/2_floorplan.odb
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/3_pdn.log flow/scripts/pdn.tcl

$(BUILD)/$(1)/4_1_global.odb: $(BUILD)/$(1)/global.key $(BUILD)/$(1)/3_pdn.odb
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/4_1_global.log flow/scripts/global.tcl

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/place.key $(BUILD)/$(1)/4_1_global.odb
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/4_place.log flow/scripts/place.tcl
	$(PYTHON_EXE) flow/scripts/image.py $(BUILD)/$(1)/4_place.boxes $(BUILD)/$(1)/4_place.png

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/cts.key $(BUILD)/$(1)/4_place.odb
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/5_cts.log flow/scripts/clock.tcl

$(BUILD)/$(1)/6_1_grt.odb: $(BUILD)/$(1)/grt.key $(BUILD)/$(1)/5_cts.odb
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/6_1_grt.log flow/scripts/global_route.tcl

$(BUILD)/$(1)/6_2_route.odb: $(BUILD)/$(1)/route.key $(BUILD)/$(1)/6_1_grt.odb
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/6_2_route.log flow/scripts/detail_route.tcl

$(BUILD)/$(1)/7_eco.odb: $(BUILD)/$(1)/eco.key $(BUILD)/$(1)/6_2_route.odb
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/7_eco.log flow/scripts/eco.tcl

$(BUILD)/$(1)/7_swap.odb: $(BUILD)/$(1)/swap.key $(BUILD)/$(1)/7_eco.odb
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/7_swap.log flow/scripts/swap.tcl

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.key $(BUILD)/$(1)/7_swap.odb
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/final.log flow/scripts/final.tcl

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb | $(4)
	klayout -zz -rd def_file=$(BUILD)/$(1)/final.def -rd top=$(1) \
	  -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(abspath $(5))" \
	  -rd gds="$(KIT_GDS) $(abspath $(4))" -rd empty='fakeram.*' -rd out=$$@ -r flow/scripts/stream.py
endef

$(eval $(call level_flow,mce_slice,,,,,$(SLICE_RTL)))
$(eval $(call level_flow,tarberon_mce,$(SLICE_VIEW_FILES) flow/tarberon_mce/rows.tcl,$(SLICE_VIEWS)/mce_slice_slow.lib,$(BUILD)/mce_slice/final.gds,$(SLICE_VIEWS)/mce_slice.lef,$(TOP_RTL)))

slice-synth: $(BUILD)/mce_slice/1_synth.v
slice-floorplan: $(BUILD)/mce_slice/2_floorplan.odb
slice-pdn: $(BUILD)/mce_slice/3_pdn.odb
slice-global: $(BUILD)/mce_slice/4_1_global.odb
slice-place: $(BUILD)/mce_slice/4_place.odb
slice-cts: $(BUILD)/mce_slice/5_cts.odb
slice-grt: $(BUILD)/mce_slice/6_1_grt.odb
slice-route: $(BUILD)/mce_slice/6_2_route.odb
slice-eco: $(BUILD)/mce_slice/7_eco.odb
slice-swap: $(BUILD)/mce_slice/7_swap.odb
slice-final: $(BUILD)/mce_slice/final.gds

top-synth: $(BUILD)/tarberon_mce/1_synth.v
top-floorplan: $(BUILD)/tarberon_mce/2_floorplan.odb
top-pdn: $(BUILD)/tarberon_mce/3_pdn.odb
top-global: $(BUILD)/tarberon_mce/4_1_global.odb
top-place: $(BUILD)/tarberon_mce/4_place.odb
top-cts: $(BUILD)/tarberon_mce/5_cts.odb
top-grt: $(BUILD)/tarberon_mce/6_1_grt.odb
top-route: $(BUILD)/tarberon_mce/6_2_route.odb
top-eco: $(BUILD)/tarberon_mce/7_eco.odb
top-swap: $(BUILD)/tarberon_mce/7_swap.odb
top-final: $(BUILD)/tarberon_mce/final.gds

# CI: the slice through global placement, held to its constraints and supplies
ci-flow: $(BUILD)/mce_slice/4_1_global.odb
	LEVEL=mce_slice STAGE=4_1_global $(OPENROAD) -log $(BUILD)/mce_slice/ci_check.log scripts/check_stage.tcl

# slice abstract: LEF once, Liberty in a session per corner
abstract: $(SLICE_VIEW_FILES)

$(eval $(call stage_key,mce_slice,views,views,$(BUILD)/mce_slice/$(ABSTRACT_KEY_$(ABSTRACT_STAGE)).key,flow/scripts/abstract.tcl constraints/mce_slice_func.sdc))

$(SLICE_VIEWS)/mce_slice.lef: $(BUILD)/mce_slice/views.key $(BUILD)/mce_slice/$(ABSTRACT_STAGE).odb
	@mkdir -p $(@D)
	LEVEL=mce_slice STAGE=$(ABSTRACT_STAGE) VIEW=lef $(OPENROAD) -log $(SLICE_VIEWS)/lef.log flow/scripts/abstract.tcl

$(SLICE_VIEWS)/mce_slice_%.lib: $(BUILD)/mce_slice/views.key $(BUILD)/mce_slice/$(ABSTRACT_STAGE).odb
	@mkdir -p $(@D)
	LEVEL=mce_slice STAGE=$(ABSTRACT_STAGE) VIEW=$* $(OPENROAD) -log $(SLICE_VIEWS)/$*.log flow/scripts/abstract.tcl

# Floorplan and scan targets on the placed slice and top, and the same check
# shown failing on a copy of each with one fault for every verdict. Each
# listed line must fail, so a verdict that stops judging is seen.
floorplan-check: $(BUILD)/mce_slice/4_place.odb
	LEVEL=mce_slice STAGE=4_place $(OPENROAD) scripts/check_floorplan.tcl

floorplan-check-top: $(BUILD)/tarberon_mce/4_place.odb
	LEVEL=tarberon_mce STAGE=4_place $(OPENROAD) scripts/check_floorplan.tcl

SLICE_FLOORPLAN_FAULTS := "outline: width" "outline: height" "utilization" \
	"macro u_bridge.u_path0.u_macro R0: pin edge" "macro u_bridge.u_path1.u_macro: 1 cells inside" \
	"pins: .* off the east edge" "pins: 1 out of group order" "pins: 2 of .* off the tracks" \
	"routing: database routing levels 2 to 7" "routing: 1 supply shapes above M6" \
	"scan: 0 flops from scan_in\[2\] to nowhere" "scan: .* scan flops on a chain"
TOP_FLOORPLAN_FAULTS := "outline: aspect 2.200" "macro u_slice\[6\]: 1 cells inside" \
	"pins: .* off the south edge" "pins: 1 of .* outside the spine" "pins: 1 of .* off the tracks" \
	"slice u_slice\[3\] at .* off the top's tracks" "slice u_slice\[7\] R0: .* off its west (spine) edge" \
	"row pitch u_slice\[1\] to u_slice\[3\]" "row pitch u_slice\[3\] to u_slice\[5\]" \
	"channel u_slice\[0\] to u_slice\[2\]" "spine channel u_slice\[1\]" \
	"routing: database routing levels 2 to 8" "scan: .* from scan_in\[5\] to nowhere" \
	"scan: scan_in\[3\] by branch .*no lockup latch from row1 to u_slice\[3\]"

# $(1) level, $(2) the lines that must fail
define floorplan_check_bad
	LEVEL=$(1) $(OPENROAD) -log $(BUILD)/$(1)/bad_input.log scripts/make_bad_floorplan.tcl > /dev/null
	@LEVEL=$(1) STAGE=bad_floorplan $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$(1)/bad_floorplan.log 2>&1; \
	status=$$?; \
	grep '^FAIL' $(BUILD)/$(1)/bad_floorplan.log; \
	missed=0; \
	for line in $(2); do \
	  grep -q "^FAIL $$line" $(BUILD)/$(1)/bad_floorplan.log || { echo "passed: $$line"; missed=1; }; \
	done; \
	if [ $$status -eq 1 ] && [ $$missed -eq 0 ]; then \
	  echo "floorplan check failed every fault of the bad $(1), as it must"; \
	else \
	  echo "floorplan check missed a fault of the bad $(1) (status $$status)"; exit 1; \
	fi
endef

floorplan-check-bad: $(BUILD)/mce_slice/4_place.odb
	$(call floorplan_check_bad,mce_slice,$(SLICE_FLOORPLAN_FAULTS))

floorplan-check-top-bad: $(BUILD)/tarberon_mce/4_place.odb
	$(call floorplan_check_bad,tarberon_mce,$(TOP_FLOORPLAN_FAULTS))

clean-slice:
	rm -rf $(BUILD)/mce_slice

clean-top:
	rm -rf $(BUILD)/tarberon_mce

.DELETE_ON_ERROR:

FORCE:

# model, cases and four-state checks
include flow/make/model.mk
include flow/make/xprop.mk
include flow/make/signoff.mk
include flow/make/scan.mk
include flow/make/checks.mk
