# Four-state reset run, and the same run on a copy with one reset removed,
# which must fail
BUILD ?= build
XPROP_DIR := $(BUILD)/xprop

.PHONY: xprop xprop-bad

xprop:
	scripts/run_xprop.sh . $(XPROP_DIR)/run

xprop-bad:
	rm -rf $(XPROP_DIR)/bad_tree
	mkdir -p $(XPROP_DIR)/bad_tree
	cp -r rtl tb $(XPROP_DIR)/bad_tree/
	patch -s -p1 -d $(XPROP_DIR)/bad_tree < tests/faults/xprop_no_reset.patch
	@scripts/run_xprop.sh $(XPROP_DIR)/bad_tree $(XPROP_DIR)/bad_run; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^X at" $(XPROP_DIR)/bad_run/xprop.log; then \
	  echo "xprop failed the design with a missing reset, as it must"; \
	else \
	  echo "xprop did not find the missing reset (status $$status)"; exit 1; \
	fi
