# Reference model checks, and the committed test cases against a fresh
# generation

.PHONY: model-check cases-check

model-check:
	python3 -m unittest discover -s tests/model

cases-check:
	rm -rf $(BUILD)/cases
	python3 tests/cases/generate.py --out $(BUILD)/cases
	diff -r -x README.rst -x generate.py -x __pycache__ tests/cases $(BUILD)/cases

# Unit benches of the crossbar and of the Sobol generators around it, each
# ending in PASS or FAIL; a build error or a missing PASS fails the target.
.PHONY: unit-check
UNIT_RTL := rtl/mce_pkg.sv rtl/mce_clock_gate.sv rtl/mce_xbar.sv rtl/mce_xbar_port.sv \
	rtl/mce_xbar_queue.sv rtl/mce_bank.sv rtl/mce_sram_256x128.sv
UNIT_MODELS := $(wildcard tb/models/*.sv)

unit-check: $(BUILD)/unit/mce_xbar_tb.pass $(BUILD)/unit/mce_sobol_tb.pass

$(BUILD)/unit/mce_xbar_tb.pass: tb/unit/mce_xbar_tb.sv $(UNIT_RTL) $(UNIT_MODELS)
$(BUILD)/unit/mce_sobol_tb.pass: tb/unit/mce_sobol_tb.sv $(UNIT_RTL) rtl/mce_sobol.sv rtl/mce_xreq.sv \
	rtl/mce_sram_256x32.sv $(UNIT_MODELS)

$(BUILD)/unit/%.pass:
	rm -rf $(BUILD)/unit/$* $@
	mkdir -p $(BUILD)/unit/$*
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module $* -Irtl \
	  --Mdir $(BUILD)/unit/$*/obj $(filter-out tb/unit/%,$(filter %.sv,$^)) $(filter tb/unit/%,$^) > $(BUILD)/unit/$*/build.log 2>&1 \
	  || { tail -20 $(BUILD)/unit/$*/build.log; exit 1; }
	$(BUILD)/unit/$*/obj/V$* > $(BUILD)/unit/$*/run.log 2>&1; tail -3 $(BUILD)/unit/$*/run.log
	grep -q '^PASS $*' $(BUILD)/unit/$*/run.log
	touch $@
