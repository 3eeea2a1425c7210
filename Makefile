# Regnitz-RRG build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

DESIGN := regnitz_rrg
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
BENCH_TESTS := workload idle partial apb_races accumulator_races core_reset apb_reset errors back_to_back saturation ring_stall relink
FLOW_DIR := build/flow/lanes$(LANES)
BENCH_DIR := build/bench_run/lanes$(LANES)
STAMPS := build/stamps

.PHONY: help all ci lint cases bench bench-lanes flow place gate floorplan-check picture early signoff-function signoff-ci

help:
	@echo "make ci               what CI runs: sign-off function checks, flow to placement, gates, equivalence"
	@echo "make bench            the testbench, twelve runs at LANES $(LANES)"
	@echo "make bench-lanes      the testbench at LANES 6 and 10"
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make synth            synthesis at LANES $(LANES)"
	@echo "make place            floorplan, grid, scan, placement and stitching"
	@echo "make gate             placement gate in both modes and the floorplan check"
	@echo "make equivalence      netlist against RTL"
	@echo "make early            sign-off's early constraint and tap check on the placed design"

all: bench place gate

# Content stamps
# A stamp is rewritten only when its file's content changes, so stages redo on content, not dates.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sum=$$(md5sum $* | cut -d' ' -f1); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

FORCE:

stamps = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

RTL_SOURCES := $(filter-out rtl/rrg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODEL_SOURCES := model/rrg_model.py model/scenario.py model/generate.py
BENCH_SOURCES := tb/$(DESIGN)_tb.sv $(sort $(wildcard tb/macros/*.v tb/cells/*.v))
FLOW_SETTINGS := flow/settings.tcl

# Lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME +define+RRG_LANES=$(LANES) --top-module $(DESIGN) rtl/rrg_pkg.sv $(RTL_SOURCES) $(sort $(wildcard tb/macros/*.v tb/cells/*.v))

# Test cases from the reference model
cases:
	python3 model/generate.py

# Testbench
$(BENCH_DIR)/obj/V$(DESIGN)_tb: $(call stamps,rtl/rrg_pkg.sv $(RTL_SOURCES) $(BENCH_SOURCES))
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) +define+RRG_LANES=$(LANES) \
	  --top-module $(DESIGN)_tb --Mdir $(BENCH_DIR)/obj rtl/rrg_pkg.sv $(RTL_SOURCES) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/V$(DESIGN)_tb
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/obj/V$(DESIGN)_tb +test=$$test +period_ns=0.8333 > $(BENCH_DIR)/$$test.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(BENCH_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	    passed=$$((passed + 1)); echo "bench: LANES $(LANES) $$test passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench: LANES $(LANES) $$test FAILED"; tail -n 5 $(BENCH_DIR)/$$test.log; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-lanes:
	$(MAKE) --no-print-directory LANES=6 bench
	$(MAKE) --no-print-directory LANES=10 bench

# Layout stages
# Each stage reads the database of the one before and writes its own with a DEF beside it.
LAYOUT_ENV = RUN_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/$(DESIGN).v SDC_FILE=constraints/$(DESIGN)_func.sdc

define layout_stage
$(FLOW_DIR)/$(2).odb: $(3) $(call stamps,flow/$(1).tcl $(FLOW_SETTINGS) $(4))
	mkdir -p $(FLOW_DIR)/logs
	$(LAYOUT_ENV) $(PNR) $(PNR_OPTIONS) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@echo "flow: $(1) done"
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_DIR)/$(DESIGN).v,$(wildcard constraints/*.sdc)))
$(eval $(call layout_stage,pdn,pdn,$(FLOW_DIR)/floorplan.odb,flow/power_grid.tcl))
$(eval $(call layout_stage,scan_insert,scan_insert,$(FLOW_DIR)/pdn.odb,))
$(eval $(call layout_stage,place,global_place,$(FLOW_DIR)/scan_insert.odb,))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(FLOW_DIR)/global_place.odb,))
$(eval $(call layout_stage,detail_place,place,$(FLOW_DIR)/scan_stitch.odb,))

flow place: $(FLOW_DIR)/place.odb
	@grep -h -E '^(tns|wns|worst slack)|Design area' $(FLOW_DIR)/logs/detail_place.log || true

# Placement gate in both modes, and the floorplan check
gate: $(FLOW_DIR)/place.odb $(call stamps,flow/check_place.tcl)
	for mode in func shift; do \
	  RUN_DIR=$(FLOW_DIR) SDC_FILE=constraints/$(DESIGN)_$$mode.sdc $(PNR) $(PNR_OPTIONS) flow/check_place.tcl \
	    > $(FLOW_DIR)/logs/gate_$$mode.log 2>&1 || { grep -E 'gate|rror' $(FLOW_DIR)/logs/gate_$$mode.log; exit 1; }; \
	  grep -E '^gate: .* passes' $(FLOW_DIR)/logs/gate_$$mode.log; \
	done
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def

floorplan-check: gate

picture: $(FLOW_DIR)/place.odb
	RUN_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# Sign-off's early check on the placed design
early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

# Sign-off's function checks
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

# Everything CI runs
ci: signoff-function bench-lanes synth place gate equivalence early
