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

# Clipped status checks

.PHONY: clipped-status clipped-status-mutants

CLIPPED_DIR ?= build/clipped_status
CLIPPED_BENCH := tb/own/rrg_clipped_tb.sv
CLIPPED_MODELS := $(sort $(wildcard tb/macros/*.v tb/cells/*.v))
CLIPPED_LANES := 6 8 10
CLIPPED_PERIODS := 0.8333 0.7692

# Build the clipped testbench at one LANES
$(CLIPPED_DIR)/lanes%/obj/Vrrg_clipped_tb: rtl/rrg_pkg.sv $(RTL_SOURCES) $(CLIPPED_MODELS) $(CLIPPED_BENCH) tb/own/own.mk
	mkdir -p $(CLIPPED_DIR)/lanes$*
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) +define+RRG_LANES=$* \
	  --top-module rrg_clipped_tb --Mdir $(CLIPPED_DIR)/lanes$*/obj rtl/rrg_pkg.sv $(RTL_SOURCES) $(CLIPPED_MODELS) \
	  $(CLIPPED_BENCH) > $(CLIPPED_DIR)/lanes$*/build.log 2>&1 \
	  || { tail -n 30 $(CLIPPED_DIR)/lanes$*/build.log; exit 1; }

# Judge one run's log
# $(1) is the log, $(2) the run's exit status, $(3) its name. A run passes when it exits 0 and its
# last verdict is BENCH PASS with no mismatch.
clipped_judge = verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1); \
  if [ $(2) -eq 0 ] && [ "$$verdict" = 'BENCH PASS' ] && ! grep -q 'mismatch' $(1); then \
    passed=$$((passed + 1)); echo "clipped status: $(3) passed, $$(grep -h 'register checks' $(1))"; \
  else \
    failed=$$((failed + 1)); echo "clipped status: $(3) FAILED"; \
    grep -h -E 'mismatch|watchdog|BENCH|simulate:' $(1) | head -n 5 || tail -n 5 $(1); \
  fi

# Run every LANES at both grades' periods, in two states and in four
# The four-state run sees an unknown that reaches STATUS, which a two-state run reads as 0 or 1.
clipped-status: $(foreach lanes,$(CLIPPED_LANES),$(CLIPPED_DIR)/lanes$(lanes)/obj/Vrrg_clipped_tb)
	@passed=0; failed=0; \
	for lanes in $(CLIPPED_LANES); do \
	  folder=$(CLIPPED_DIR)/lanes$$lanes; \
	  printf '%s\n' +define+RRG_LANES=$$lanes rtl/rrg_pkg.sv $(RTL_SOURCES) $(CLIPPED_MODELS) $(CLIPPED_BENCH) \
	    > $$folder/four_state.f; \
	  for period in $(CLIPPED_PERIODS); do \
	    log=$$folder/run_$$period.log; \
	    status=0; $$folder/obj/Vrrg_clipped_tb +period_ns=$$period > $$log 2>&1 || status=$$?; \
	    $(call clipped_judge,$$log,$$status,LANES $$lanes at $$period ns); \
	    log=$$folder/four_state_$$period.log; \
	    status=0; $(SIMULATE) --top rrg_clipped_tb --files $$folder/four_state.f --log $$log +period_ns=$$period \
	      > $$log.run 2>&1 || status=$$?; \
	    $(call clipped_judge,$$log,$$status,LANES $$lanes at $$period ns in four states); \
	  done; \
	done; \
	echo "clipped status: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$(( 2 * $(words $(CLIPPED_LANES)) * $(words $(CLIPPED_PERIODS)) )) ]

# Every mutant of the clipped function must fail the clipped testbench at LANES $(LANES)
clipped-status-mutants:
	python3 tb/own/clipped_mutants.py --work $(CLIPPED_DIR)/mutants --lanes $(LANES) --threads $(THREADS) \
	  --four-state $(SIMULATE)

# Constellation SRAM gate checks

.PHONY: gate-test gate-test-netlist gate-test-mutants gate-test-coverage

GATE_DIR ?= build/gate_test
GATE_BENCH := tb/own/rrg_constellation_gate_tb.sv
GATE_TOP := rrg_constellation_gate_tb
GATE_MODELS := $(sort $(wildcard tb/macros/*.v tb/cells/*.v))
GATE_PERIODS := 0.8333 0.7692
GATE_NETLIST ?= build/checks_run/lanes$(LANES)/final.v

# Build the gate testbench at one LANES
$(GATE_DIR)/lanes%/obj/V$(GATE_TOP): rtl/rrg_pkg.sv $(RTL_SOURCES) $(GATE_MODELS) $(GATE_BENCH) tb/own/own.mk
	mkdir -p $(GATE_DIR)/lanes$*
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) +define+RRG_LANES=$* \
	  --top-module $(GATE_TOP) --Mdir $(GATE_DIR)/lanes$*/obj rtl/rrg_pkg.sv $(RTL_SOURCES) $(GATE_MODELS) \
	  $(GATE_BENCH) > $(GATE_DIR)/lanes$*/build.log 2>&1 \
	  || { tail -n 30 $(GATE_DIR)/lanes$*/build.log; exit 1; }

# Judge one run's log
# $(1) is the log, $(2) the run's exit status, $(3) its name.
gate_judge = verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -n 1); \
  if [ $(2) -eq 0 ] && [ "$$verdict" = 'BENCH PASS' ] && ! grep -q 'mismatch' $(1); then \
    passed=$$((passed + 1)); echo "gate test: $(3) passed"; grep -h -E '^gate test: [0-9]+ (judged|shift) edges' $(1); \
  else \
    failed=$$((failed + 1)); echo "gate test: $(3) FAILED"; \
    grep -h -E 'mismatch|watchdog|BENCH|simulate:' $(1) | head -n 5 || tail -n 5 $(1); \
  fi

# Run one list of files in four states
# $(1) is the file list, $(2) the log.
gate_four_state = status=0; SIM_THREADS=$(THREADS) $(SIMULATE) --top $(GATE_TOP) --files $(1) --log $(2) \
  +period_ns=0.8333 > $(2).run 2>&1 || status=$$?

# The RTL at both grades' periods in two states and at 1.2 GHz in four
gate-test: $(GATE_DIR)/lanes$(LANES)/obj/V$(GATE_TOP)
	@passed=0; failed=0; folder=$(GATE_DIR)/lanes$(LANES); \
	for period in $(GATE_PERIODS); do \
	  echo "gate test: RTL at LANES $(LANES) and $$period ns running"; \
	  log=$$folder/run_$$period.log; \
	  status=0; $$folder/obj/V$(GATE_TOP) +period_ns=$$period > $$log 2>&1 || status=$$?; \
	  $(call gate_judge,$$log,$$status,RTL at $$period ns); \
	done; \
	echo "gate test: RTL at LANES $(LANES) in four states running"; \
	printf '%s\n' +define+RRG_LANES=$(LANES) rtl/rrg_pkg.sv $(RTL_SOURCES) $(GATE_MODELS) $(GATE_BENCH) \
	  > $$folder/four_state.f; \
	log=$$folder/four_state.log; \
	$(call gate_four_state,$$folder/four_state.f,$$log); \
	$(call gate_judge,$$log,$$status,RTL in four states); \
	echo "gate test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$(( $(words $(GATE_PERIODS)) + 1 )) ]

# The netlist in GATE_NETLIST with the kit's cell models, in four states
gate-test-netlist:
	@folder=$(GATE_DIR)/netlist; mkdir -p $$folder; passed=0; failed=0; \
	if [ ! -f $(GATE_NETLIST) ]; then echo "gate test: FAIL no netlist $(GATE_NETLIST)"; exit 1; fi; \
	python3 scripts/cell_models.py $$folder/cells.v --own tb/cells > $$folder/cells.log 2>&1 \
	  || { cat $$folder/cells.log; exit 1; }; \
	printf '%s\n' +define+RRG_LANES=$(LANES) +define+RRG_NETLIST $(abspath $(GATE_NETLIST)) $$folder/cells.v \
	  $(GATE_MODELS) $(GATE_BENCH) > $$folder/netlist.f; \
	echo "gate test: netlist $(GATE_NETLIST) at LANES $(LANES) in four states running"; \
	log=$$folder/netlist.log; \
	$(call gate_four_state,$$folder/netlist.f,$$log); \
	$(call gate_judge,$$log,$$status,netlist in four states); \
	echo "gate test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq 1 ]

# Every mutant of the gate must fail the gate test
gate-test-mutants:
	python3 tb/own/gate_mutants.py --work $(GATE_DIR)/mutants --lanes $(LANES) --threads $(THREADS)

# Line and toggle coverage of the gate and the intake under the gate test
GATE_COVERAGE_DIR := $(GATE_DIR)/coverage

$(GATE_COVERAGE_DIR)/obj/V$(GATE_TOP): rtl/rrg_pkg.sv $(RTL_SOURCES) $(GATE_MODELS) $(GATE_BENCH) tb/own/own.mk
	mkdir -p $(GATE_COVERAGE_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) +define+RRG_LANES=$(LANES) \
	  --coverage-line --coverage-toggle --top-module $(GATE_TOP) --Mdir $(GATE_COVERAGE_DIR)/obj \
	  rtl/rrg_pkg.sv $(RTL_SOURCES) $(GATE_MODELS) $(GATE_BENCH) > $(GATE_COVERAGE_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(GATE_COVERAGE_DIR)/build.log; exit 1; }

gate-test-coverage: $(GATE_COVERAGE_DIR)/obj/V$(GATE_TOP)
	@rm -f $(GATE_COVERAGE_DIR)/coverage.dat
	@echo "gate coverage: RTL at LANES $(LANES) running"
	@status=0; $(GATE_COVERAGE_DIR)/obj/V$(GATE_TOP) +verilator+coverage+file+$(GATE_COVERAGE_DIR)/coverage.dat \
	  > $(GATE_COVERAGE_DIR)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(GATE_COVERAGE_DIR)/run.log; then \
	  echo "gate coverage: FAIL the gate test did not pass"; tail -n 5 $(GATE_COVERAGE_DIR)/run.log; exit 1; \
	fi
	python3 tb/own/gate_coverage.py $(GATE_COVERAGE_DIR)/coverage.dat

# Request rule tests

.PHONY: rule-tests rule-status-order rule-reset-answer rule-link-start rule-abandoned-read rule-cut-stream

RULES_RTL_DIR ?= rtl
RULES_DIR ?= build/rules
RULES_BENCH := tb/own/rrg_rules_tb.sv
RULES_TOP := rrg_rules_tb
RULES_MODELS := $(sort $(wildcard tb/macros/*.v tb/cells/*.v))
RULES_RTL := $(RULES_RTL_DIR)/rrg_pkg.sv $(filter-out %/rrg_pkg.sv,$(sort $(wildcard $(RULES_RTL_DIR)/*.sv)))
RULES_PERIODS := 0.8333 0.7692
RULES_TESTS := status_order reset_answer link_start abandoned_read cut_stream

# The stream of the abandoned read holds the accumulator SRAMs only at two beats a sample
RULES_LANES_status_order := 8 6
RULES_LANES_reset_answer := 8 6
RULES_LANES_link_start := 8 6
RULES_LANES_abandoned_read := 8
RULES_LANES_cut_stream := 8 10 6

# Runs as test:lanes:period, and the builds that they need
rules_runs = $(foreach test,$(1),$(foreach lanes,$(RULES_LANES_$(test)),$(foreach period,$(RULES_PERIODS),$(test):$(lanes):$(period))))
rules_builds = $(foreach lanes,$(sort $(foreach test,$(1),$(RULES_LANES_$(test)))),$(RULES_DIR)/lanes$(lanes)/obj/V$(RULES_TOP))

# Record the RTL folder, so that a build from another folder is redone
$(RULES_DIR)/lanes%/rtl_folder: FORCE
	@mkdir -p $(dir $@)
	@[ "$$(cat $@ 2>/dev/null)" = "$(abspath $(RULES_RTL_DIR))" ] || echo "$(abspath $(RULES_RTL_DIR))" > $@

.PRECIOUS: $(RULES_DIR)/lanes%/rtl_folder

# Build the rules testbench at one LANES
# Loops are not unrolled, because the testbench's timed loops with their tasks inlined would
# take the compiler minutes. Unrolling changes no result.
$(RULES_DIR)/lanes%/obj/V$(RULES_TOP): $(RULES_RTL) $(RULES_MODELS) $(RULES_BENCH) tb/own/own.mk $(RULES_DIR)/lanes%/rtl_folder
	@echo "rules: building LANES $* from $(RULES_RTL_DIR)"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --unroll-count 1 +define+RRG_LANES=$* \
	  --top-module $(RULES_TOP) --Mdir $(RULES_DIR)/lanes$*/obj $(RULES_RTL) $(RULES_MODELS) \
	  $(RULES_BENCH) > $(RULES_DIR)/lanes$*/build.log 2>&1 \
	  || { tail -n 30 $(RULES_DIR)/lanes$*/build.log; exit 1; }

# Run the tests in $(1), THREADS runs at a time, and judge every log
# A run passes when it exits 0 and its last verdict is BENCH PASS with no mismatch line.
define rules_recipe
	@echo "rules: RTL from $(RULES_RTL_DIR)"; \
	runs="$(call rules_runs,$(1))"; \
	for run in $$runs; do \
	  IFS=: read -r test lanes period <<< "$$run"; \
	  log=$(RULES_DIR)/lanes$$lanes/$${test}_$$period.log; \
	  rm -f $$log $$log.status; \
	  while [ $$(jobs -rp | wc -l) -ge $(THREADS) ]; do wait -n; done; \
	  echo "rules: $$test at LANES $$lanes and $$period ns running"; \
	  { status=0; $(RULES_DIR)/lanes$$lanes/obj/V$(RULES_TOP) +test=$$test +period_ns=$$period > $$log 2>&1 \
	      || status=$$?; echo $$status > $$log.status; } & \
	done; \
	wait; \
	passed=0; failed=0; \
	for run in $$runs; do \
	  IFS=: read -r test lanes period <<< "$$run"; \
	  log=$(RULES_DIR)/lanes$$lanes/$${test}_$$period.log; \
	  status=$$(cat $$log.status 2>/dev/null || echo 1); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  if [ "$$status" = 0 ] && [ "$$verdict" = 'BENCH PASS' ] && ! grep -q '] mismatch: ' $$log; then \
	    passed=$$((passed + 1)); echo "rules: $$test at LANES $$lanes and $$period ns passed, $$(grep -h '^rules: .* checks' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "rules: $$test at LANES $$lanes and $$period ns FAILED"; \
	    grep -h -E 'mismatch|FAILED|neither|answered|watchdog|BENCH' $$log | head -n 12 || tail -n 5 $$log; \
	  fi; \
	done; \
	echo "rules: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(call rules_runs,$(1))) ]
endef

rule-tests: $(call rules_builds,$(RULES_TESTS))
	$(call rules_recipe,$(RULES_TESTS))

rule-status-order: $(call rules_builds,status_order)
	$(call rules_recipe,status_order)

rule-reset-answer: $(call rules_builds,reset_answer)
	$(call rules_recipe,reset_answer)

rule-link-start: $(call rules_builds,link_start)
	$(call rules_recipe,link_start)

rule-abandoned-read: $(call rules_builds,abandoned_read)
	$(call rules_recipe,abandoned_read)

rule-cut-stream: $(call rules_builds,cut_stream)
	$(call rules_recipe,cut_stream)

# Ring keep mutants

.PHONY: ring-mutants

RING_MUTANTS_DIR ?= build/ring_mutants

# Every mutant of the kept ring word must fail the cut stream or the locked workload at LANES $(LANES)
ring-mutants:
	python3 tb/own/ring_mutants.py --work $(RING_MUTANTS_DIR) --lanes $(LANES) --threads $(THREADS)
