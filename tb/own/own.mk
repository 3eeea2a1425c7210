# SRAM clock gate checks

ifeq ($(BENCH_SOURCES),)
$(error tb/own/own.mk is included before BENCH_SOURCES is set)
endif

.PHONY: sram-clocks sram-clocks-mutant

SRAM_CLOCKS_DIR := build/sram_clocks/lanes$(LANES)
SRAM_CLOCKS_MONITOR := tb/own/rrg_sram_clock_monitor.sv
SRAM_CLOCKS_TESTS := workload idle partial
SRAM_CLOCKS_BUSY := workload partial

# Build the locked testbench with the monitor bound into it
# $(1) is the build folder, $(2) the RTL files.
define sram_clocks_build
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) +define+RRG_LANES=$(LANES) \
	  --top-module $(DESIGN)_tb --Mdir $(1)/obj $(2) $(BENCH_SOURCES) $(SRAM_CLOCKS_MONITOR) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# Run one test and write its log
# $(1) is the build folder, $(2) the test. Runs with traffic must see accesses at every pin.
sram_clocks_run = busy=; case " $(SRAM_CLOCKS_BUSY) " in *" $(2) "*) busy=+sram_clocks_busy;; esac; \
  $(1)/obj/V$(DESIGN)_tb +test=$(2) +period_ns=0.8333 $$busy > $(1)/$(2).log 2>&1

$(SRAM_CLOCKS_DIR)/obj/V$(DESIGN)_tb: rtl/rrg_pkg.sv $(RTL_SOURCES) $(BENCH_SOURCES) $(SRAM_CLOCKS_MONITOR) tb/own/own.mk
	$(call sram_clocks_build,$(SRAM_CLOCKS_DIR),rtl/rrg_pkg.sv $(RTL_SOURCES))

# A run passes when the locked bench and the monitor both pass
sram-clocks: $(SRAM_CLOCKS_DIR)/obj/V$(DESIGN)_tb
	@passed=0; failed=0; \
	for test in $(SRAM_CLOCKS_TESTS); do \
	  echo "sram clocks: LANES $(LANES) $$test running"; \
	  $(call sram_clocks_run,$(SRAM_CLOCKS_DIR),$$test); \
	  log=$(SRAM_CLOCKS_DIR)/$$test.log; \
	  grep -h '^sram clocks: .* judged edges' $$log; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	     && grep -qx 'SRAM CLOCKS PASS' $$log && ! grep -q 'SRAM CLOCKS FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "sram clocks: LANES $(LANES) $$test passed"; \
	  else \
	    failed=$$((failed + 1)); echo "sram clocks: LANES $(LANES) $$test FAILED"; \
	    grep -h -E '^sram clocks: |BENCH|SRAM CLOCKS' $$log || tail -n 5 $$log; \
	  fi; \
	done; \
	echo "sram clocks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The tap SRAM's gate forced on must fail the monitor and pass the locked bench
SRAM_CLOCKS_MUTANT_DIR := build/sram_clocks/mutant

sram-clocks-mutant:
	rm -rf $(SRAM_CLOCKS_MUTANT_DIR)
	mkdir -p $(SRAM_CLOCKS_MUTANT_DIR)
	cp -r rtl $(SRAM_CLOCKS_MUTANT_DIR)/rtl
	sed -i "s/\.clock_enable (tap_sram_enable || !core_rst_n)/.clock_enable (1'b1)/" $(SRAM_CLOCKS_MUTANT_DIR)/rtl/$(DESIGN).sv

# Stop when the line to change was not found, because an unchanged copy proves nothing
	@if cmp -s rtl/$(DESIGN).sv $(SRAM_CLOCKS_MUTANT_DIR)/rtl/$(DESIGN).sv; then \
	  echo "sram clocks mutant: the tap SRAM's clock enable was not found in rtl/$(DESIGN).sv"; exit 1; \
	fi
	diff rtl/$(DESIGN).sv $(SRAM_CLOCKS_MUTANT_DIR)/rtl/$(DESIGN).sv || true

	$(call sram_clocks_build,$(SRAM_CLOCKS_MUTANT_DIR),$(addprefix $(SRAM_CLOCKS_MUTANT_DIR)/,rtl/rrg_pkg.sv $(RTL_SOURCES)))
	@echo "sram clocks mutant: LANES $(LANES) workload running"
	@$(call sram_clocks_run,$(SRAM_CLOCKS_MUTANT_DIR),workload); \
	log=$(SRAM_CLOCKS_MUTANT_DIR)/workload.log; \
	grep -h -E 'differs from|SRAM CLOCKS|BENCH' $$log; \
	if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	   && grep -qx 'SRAM CLOCKS FAIL' $$log && ! grep -q 'SRAM CLOCKS PASS' $$log; then \
	  echo "sram clocks mutant: the monitor fails and the locked bench passes, as expected"; \
	else \
	  echo "sram clocks mutant: expected BENCH PASS and SRAM CLOCKS FAIL"; exit 1; \
	fi
