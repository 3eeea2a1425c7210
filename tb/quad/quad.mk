# Quad top testbench

ifeq ($(RTL_SOURCES),)
$(error tb/quad/quad.mk is included before RTL_SOURCES is set)
endif

.PHONY: bench-quad bench-quad-1300

QUAD_BENCH_DIR := build/quad_bench
QUAD_BENCH := tb/quad/regnitz_rrg_quad_tb.sv
QUAD_BENCH_RUNS := workload mixed_a mixed_b mixed_c accumulator_races apb_races apb_reset core_reset saturation registers
QUAD_BENCH_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
QUAD_SOURCES = rtl/rrg_pkg.sv $(RTL_SOURCES) $(sort $(wildcard rtl/quad/*.sv)) \
  $(sort $(wildcard tb/macros/*.v tb/cells/*.v tb/quad/cells/*.v))

# Cases written for 13 clk cycles a pclk period
QUAD_CASES_1300 := tests/cases_1300

# Build the bench on a case folder
# $(1) is the build folder, $(2) the case folder.
define quad_bench_build
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(QUAD_BENCH_THREADS) '+define+RRG_CASES="$(2)"' \
	  --top-module regnitz_rrg_quad_tb --Mdir $(1)/obj $(QUAD_SOURCES) $(QUAD_BENCH) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# Run every run at one period, report each as it ends, and fail on any failed run
# $(1) is the build folder, $(2) the period in ns, $(3) the target's name.
define quad_bench_runs
	@passed=0; failed=0; \
	for run in $(QUAD_BENCH_RUNS); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(1)/obj/Vregnitz_rrg_quad_tb +run=$$run +period_ns=$(2) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  time=$$(printf '%d.%02d s' $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10))); \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "$(3): $$run at $(2) ns passed ($$time)"; \
	  else \
	    failed=$$((failed + 1)); echo "$(3): $$run at $(2) ns FAILED ($$time)"; \
	    grep -m 5 'mismatch\|BENCH FAIL\|watchdog\|cannot' $$log; \
	  fi; \
	done; \
	echo "$(3): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(QUAD_BENCH_RUNS)) ]
endef

$(QUAD_BENCH_DIR)/bench/obj/Vregnitz_rrg_quad_tb: $(QUAD_SOURCES) $(QUAD_BENCH) tb/quad/quad.mk
	$(call quad_bench_build,$(QUAD_BENCH_DIR)/bench,tests/cases)

bench-quad: $(QUAD_BENCH_DIR)/bench/obj/Vregnitz_rrg_quad_tb
	$(call quad_bench_runs,$(QUAD_BENCH_DIR)/bench,0.8333,bench-quad)

$(QUAD_BENCH_DIR)/bench_1300/obj/Vregnitz_rrg_quad_tb: $(QUAD_SOURCES) $(QUAD_BENCH) tb/quad/quad.mk
	$(call quad_bench_build,$(QUAD_BENCH_DIR)/bench_1300,$(QUAD_CASES_1300))

bench-quad-1300: $(QUAD_BENCH_DIR)/bench_1300/obj/Vregnitz_rrg_quad_tb
	$(call quad_bench_runs,$(QUAD_BENCH_DIR)/bench_1300,0.7692,bench-quad-1300)

