# Testbench of the patched copy

# Folders by size, beside one patched copy of the sources
ECO_BENCH_DIR := $(ECO_DIR)/bench/lanes$(LANES)
ECO_BENCH := $(ECO_BENCH_DIR)/obj/V$(DESIGN)_tb
ECO_BENCH_SOURCES := $(BENCH_SOURCES:%=$(ECO_SOURCE_DIR)/%)
ECO_GRADE_DIR := $(ECO_BENCH_DIR)/cases_1300
ECO_GRADE_CASES := $(ECO_GRADE_DIR)/tests/cases/lanes$(LANES)/$(firstword $(BENCH_TESTS)).program

.PHONY: eco-bench eco-bench-lanes

# Build the patched bench on the patched RTL
$(ECO_BENCH): $(ECO_SOURCE_DIR)/patches.txt
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) +define+RRG_LANES=$(LANES) \
	  --top-module $(DESIGN)_tb --Mdir $(ECO_BENCH_DIR)/obj $(ECO_RTL_FILES) $(ECO_BENCH_SOURCES) \
	  > $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(ECO_BENCH_DIR)/build.log; exit 1; }

# Write the cases for 13 clk cycles a pclk period with the patched model
# The grade script imports the model beside its own folder, so it runs from a copy in the
# patched sources.
$(ECO_GRADE_CASES): $(ECO_SOURCE_DIR)/patches.txt $(call stamps,scripts/grade_cases.py)
	rm -rf $(ECO_GRADE_DIR)
	mkdir -p $(ECO_GRADE_DIR) $(ECO_SOURCE_DIR)/scripts
	cp scripts/grade_cases.py $(ECO_SOURCE_DIR)/scripts/
	python3 $(ECO_SOURCE_DIR)/scripts/grade_cases.py --period-ns 0.7692 --lanes $(LANES) \
	  --output $(ECO_GRADE_DIR)/tests/cases > $(ECO_GRADE_DIR).log 2>&1 || { tail -n 5 $(ECO_GRADE_DIR).log; exit 1; }

# Run the twelve tests at both grades' periods on the patched cases, then at 0.7692 ns on the
# cases for 13 cycles
# The listed misses are those of make bench, since the accumulator race of the patched cases
# still counts 12 clk cycles a pclk period. A listed run that passes fails the target.
eco-bench: $(ECO_BENCH) $(ECO_GRADE_CASES)
	@passed=0; failed=0; missed=0; \
	for run in $(BENCH_PERIODS:%=%@$(ECO_SOURCE_DIR)) 0.7692-13@$(ECO_GRADE_DIR); do \
	  label=$${run%%@*}; folder=$${run#*@}; period=$${label%%-*}; \
	  case $$label in *-13) cases="cases for 13 cycles";; *) cases="patched cases";; esac; \
	  for test in $(BENCH_TESTS); do \
	    log=$(ECO_BENCH_DIR)/$${test}_$$label.log; \
	    (cd $$folder && $(abspath $(ECO_BENCH)) +test=$$test +period_ns=$$period) > $$log 2>&1; \
	    if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=passed; else result=failed; fi; \
	    case " $(BENCH_MISSES) " in *" $$test@$$label@$(LANES) "*) listed=1;; *) listed=0;; esac; \
	    if [ $$result = passed ] && [ $$listed = 0 ]; then \
	      passed=$$((passed + 1)); echo "eco-bench: LANES $(LANES) $$test at $$period ns on $$cases passed"; \
	    elif [ $$result = failed ] && [ $$listed = 1 ]; then \
	      missed=$$((missed + 1)); echo "eco-bench: LANES $(LANES) $$test at $$period ns on $$cases failed, a listed miss"; \
	    else \
	      failed=$$((failed + 1)); \
	      echo "eco-bench: LANES $(LANES) $$test at $$period ns on $$cases FAILED ($$result, listed $$listed)"; \
	      tail -n 5 $$log; \
	    fi; \
	  done; \
	done; \
	echo "eco-bench: LANES $(LANES) $$passed passed, $$missed listed misses, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$((passed + missed)) -eq $$((3 * $(words $(BENCH_TESTS)))) ]

eco-bench-lanes:
	$(MAKE) --no-print-directory LANES=6 eco-bench
	$(MAKE) --no-print-directory LANES=8 eco-bench
	$(MAKE) --no-print-directory LANES=10 eco-bench
