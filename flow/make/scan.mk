# Scan shift through every chain of both final netlists, and the same check
# on faulty copies of the slice netlist, which must fail
BUILD ?= build
PYTHON_EXE ?= /opt/eda/bin/python3
SCAN_DIR := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/mce_slice/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/tarberon_mce/final.v
SCAN_MODELS = $(SCAN_DIR)/models/cells.v $(SCAN_DIR)/models/clock_gates.v tb/models/*.sv

# The top's clock tree heads each branch with a tap buffer (the south end and
# each row's spine registers) or a row node buffer (each row's slices).
SCAN_TOP_BRANCHES ?= clock_tap_* clock_row_*

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad scan-shift-bad-top

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	scripts/scan_shift.sh mce_slice $(SCAN_DIR)/mce_slice $(SCAN_SLICE_NETLIST)

scan-shift-top:
	SCAN_CLOCK_BRANCHES='$(SCAN_TOP_BRANCHES)' \
	  scripts/scan_shift.sh tarberon_mce $(SCAN_DIR)/tarberon_mce $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

# A flop without scan enable only shows in the shift, and two flops with
# each other's scan input only in the trace.
scan-shift-bad:
	scripts/scan_models.sh $(SCAN_DIR)/models $(SCAN_SLICE_NETLIST)
	$(PYTHON_EXE) scripts/make_bad_scan.py --fault enable $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/bad_enable.v \
	  --models $(SCAN_MODELS)
	$(PYTHON_EXE) scripts/make_bad_scan.py --fault order $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/bad_order.v \
	  --models $(SCAN_MODELS)
	@scripts/scan_shift.sh mce_slice $(SCAN_DIR)/bad_enable $(SCAN_DIR)/bad_enable.v; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^scan chains PASS" $(SCAN_DIR)/bad_enable/chains.log \
	    && grep -q "^SCAN FAIL" $(SCAN_DIR)/bad_enable/shift.log; then \
	  echo "the shift failed the chain with a flop out of scan, as it must"; \
	else \
	  echo "the shift did not find the flop out of scan (status $$status)"; exit 1; \
	fi
	@scripts/scan_shift.sh mce_slice $(SCAN_DIR)/bad_order $(SCAN_DIR)/bad_order.v; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^scan chains FAIL" $(SCAN_DIR)/bad_order/chains.log; then \
	  echo "the trace failed the chain with exchanged scan inputs, as it must"; \
	else \
	  echo "the trace did not find the exchanged scan inputs (status $$status)"; exit 1; \
	fi

# A lockup latch taken out of a chain only shows in the trace of the top's
# final netlist, where the clock tree gives every flop its branch.
scan-shift-bad-top:
	scripts/scan_models.sh $(SCAN_DIR)/models $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(PYTHON_EXE) scripts/make_bad_scan.py --fault lockup --top tarberon_mce --blocks $(SCAN_SLICE_NETLIST) \
	  --models $(SCAN_MODELS) -- $(SCAN_TOP_NETLIST) $(SCAN_DIR)/bad_lockup.v
	@SCAN_CLOCK_BRANCHES='$(SCAN_TOP_BRANCHES)' scripts/scan_shift.sh tarberon_mce $(SCAN_DIR)/bad_lockup \
	  $(SCAN_DIR)/bad_lockup.v $(SCAN_SLICE_NETLIST); status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^error: chain 1: no lockup latch" $(SCAN_DIR)/bad_lockup/chains.log; then \
	  echo "the trace failed the chain with a lockup latch taken out, as it must"; \
	else \
	  echo "the trace did not find the missing lockup latch (status $$status)"; exit 1; \
	fi
