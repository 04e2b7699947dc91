# Scan shift through every chain of both final netlists, and the same check
# on faulty copies of the slice netlist, which must fail
BUILD ?= build
PYTHON_EXE ?= /opt/eda/bin/python3
SCAN_DIR := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/mce_slice/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/tarberon_mce/final.v
SCAN_MODELS = $(SCAN_DIR)/models/cells.v $(SCAN_DIR)/models/clock_gates.v tb/models/*.sv

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	scripts/scan_shift.sh mce_slice $(SCAN_DIR)/mce_slice $(SCAN_SLICE_NETLIST)

scan-shift-top:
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
