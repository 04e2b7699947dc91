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
