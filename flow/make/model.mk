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

# Slice testbench, built as sign-off builds it, with every run that the
# slice's design file lists. The bad target breaks one check's reference at a
# time through +fault, and each of those runs must end in BENCH FAIL.
.PHONY: slice-bench slice-bench-bad
SLICE_BENCH := $(BUILD)/slice_bench
SLICE_RUNS := ports workload reset_core special extremes round_limit refused
SLICE_FAULTS := ports:bank_data ports:table_read ports:refusal ports:monitor ports:held \
	ports:reset_outputs workload:results workload:busy workload:watchdog

$(SLICE_BENCH)/obj/Vmce_slice_tb: tb/mce_slice_tb.sv $(SLICE_RTL) $(UNIT_MODELS)
	rm -rf $(SLICE_BENCH)
	mkdir -p $(SLICE_BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) --top-module mce_slice_tb \
	  --x-initial unique --x-assign unique --Mdir $(SLICE_BENCH)/obj $(SLICE_RTL) $(UNIT_MODELS) \
	  tb/mce_slice_tb.sv > $(SLICE_BENCH)/build.log 2>&1 || { tail -20 $(SLICE_BENCH)/build.log; exit 1; }

slice-bench: $(SLICE_BENCH)/obj/Vmce_slice_tb
	@for run in $(SLICE_RUNS); do \
	  $< +test=$$run +period_ns=0.943 > $(SLICE_BENCH)/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(SLICE_BENCH)/$$run.log && ! grep -q "BENCH FAIL" $(SLICE_BENCH)/$$run.log; then \
	    echo "slice bench $$run passed"; \
	  else \
	    tail -5 $(SLICE_BENCH)/$$run.log; echo "slice bench $$run failed"; exit 1; \
	  fi; \
	done

slice-bench-bad: $(SLICE_BENCH)/obj/Vmce_slice_tb
	@for entry in $(SLICE_FAULTS); do \
	  run=$${entry%%:*}; fault=$${entry#*:}; \
	  $< +test=$$run +fault=$$fault +period_ns=0.943 > $(SLICE_BENCH)/bad_$$fault.log 2>&1; \
	  if grep -q "^BENCH FAIL" $(SLICE_BENCH)/bad_$$fault.log; then \
	    echo "slice bench $$run failed with fault $$fault, as it must"; \
	  else \
	    echo "slice bench $$run missed fault $$fault"; exit 1; \
	  fi; \
	done

# Top testbench on the four-slice build: a copy of the RTL with NUM_SLICES at
# 4 in mce_pkg, built as sign-off builds the bench, with the runs below; each
# must end in BENCH PASS. The cases of this build end in _4.
.PHONY: four-slice-bench
FOUR_BENCH := $(BUILD)/four_slice
FOUR_RUNS := latency,monitor_start,round_read

$(FOUR_BENCH)/obj/Vtarberon_mce_tb: tb/tarberon_mce_tb.sv $(RTL) $(UNIT_MODELS)
	rm -rf $(FOUR_BENCH)
	mkdir -p $(FOUR_BENCH)/rtl
	cp $(RTL) $(FOUR_BENCH)/rtl/
	sed -i 's/localparam int NUM_SLICES = 8;/localparam int NUM_SLICES = 4;/' $(FOUR_BENCH)/rtl/mce_pkg.sv
	grep -q 'localparam int NUM_SLICES = 4;' $(FOUR_BENCH)/rtl/mce_pkg.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	  --top-module tarberon_mce_tb --x-initial unique --x-assign unique --Mdir $(FOUR_BENCH)/obj \
	  $(UNIT_MODELS) $(addprefix $(FOUR_BENCH)/,$(RTL)) tb/tarberon_mce_tb.sv > $(FOUR_BENCH)/build.log 2>&1 \
	  || { tail -20 $(FOUR_BENCH)/build.log; exit 1; }

four-slice-bench: $(FOUR_BENCH)/obj/Vtarberon_mce_tb
	@for run in $(FOUR_RUNS); do \
	  $< +test=$$run +period_ns=0.943 > $(FOUR_BENCH)/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(FOUR_BENCH)/$$run.log && ! grep -q "BENCH FAIL" $(FOUR_BENCH)/$$run.log; then \
	    echo "four-slice bench $$run passed"; \
	  else \
	    tail -5 $(FOUR_BENCH)/$$run.log; echo "four-slice bench $$run failed"; exit 1; \
	  fi; \
	done
