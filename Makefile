# Regnitz-RRG build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Content stamps
STAMPS := build/stamps
# A stamp is rewritten only when its file's content changes, so stages redo on content, not dates.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sum=$$(md5sum $* | cut -d' ' -f1); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

FORCE:

stamps = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

include tools/tools.mk

# Every layout script finds the platform through FLOW_HOME, also where the caller's
# environment lacks it
export FLOW_HOME

DESIGN := regnitz_rrg
# Release 2.0 is the tall derivative Regnitz-RRG-T. Its module keeps the name regnitz_rrg, and its
# two grades are judged on one layout.
RELEASE := 2.4
SIGNOFF_CONFIG := signoff/$(DESIGN)_t.toml
SIGNOFF_CONFIG_1300 := signoff/$(DESIGN)_t_1300.toml
QUAD_SIGNOFF_CONFIG := signoff/$(DESIGN)_quad.toml
QUAD_SIGNOFF_CONFIG_1300 := signoff/$(DESIGN)_quad_1300.toml
SIGNOFF_LAYOUT := signoff/$(DESIGN)_t_layout.toml
BENCH_TESTS := workload idle partial apb_races accumulator_races core_reset apb_reset errors back_to_back saturation ring_stall relink
FLOW_DIR := build/flow/lanes$(LANES)
QUAD_FLOW_DIR := build/flow/quad
BENCH_DIR := build/bench_run/lanes$(LANES)

.PHONY: help all ci ci-steps power-table-test lint cases bench bench-lanes flow place gate floorplan-check floorplan-study picture early signoff-function route gds views final-picture gate-picture own-checks quad-own-checks signoff signoff-lane-a signoff-lane-b signoff-function-quad handoff update-views

help:
	@echo "make ci               what CI runs: sign-off function checks, flow to placement, gates, equivalence"
	@echo "make bench            the testbench, twelve runs at LANES $(LANES) at both grades' periods"
	@echo "make bench-1300       the twelve runs at 0.7692 ns on cases written for that period"
	@echo "make bench-lanes      the testbench at LANES 6 and 10"
	@echo "make bench-quad       the quad top's testbench, ten runs at 0.8333 ns; bench-quad-1300 at 0.7692 ns on tests/cases_1300"
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make cases-1300       regenerate the 0.7692 ns cases and compare them with tests/cases_1300"
	@echo "make synth            synthesis at LANES $(LANES)"
	@echo "make place            floorplan, grid, scan, placement and stitching"
	@echo "make gate             placement gate in both modes and the floorplan check"
	@echo "make floorplan-study  both tall candidates placed and routed globally, compared in $(STUDY_DIR)"
	@echo "make equivalence      netlist against RTL"
	@echo "make early            sign-off's early constraint and tap check on the placed design"
	@echo "make route gds views  clock tree, routing, ECO, GDS and hand-off views"
	@echo "make gate-picture     the SRAMs with their clock gates and clock buffers, from the final layout"
	@echo "make own-checks       spare cells, revision cells, scan flush, four-state, floorplan, layout, abstract, feed points, clock tree, power"
	@echo "make signoff          the block and the quad top to GDS, the sign-off command for both grades of each and the own checks of release $(RELEASE)"
	@echo "make quad-own-checks  the quad top's floorplan check, scan flush through the four slots and flat timing against the models"
	@echo "make handoff          GDS, 2.4 views, power report, the row's record and manifest in $(HANDOFF_DIR); update-views refreshes views/"
	@echo "make sram-clocks      the own test of the SRAM clock gates on the testbench's power runs"
	@echo "make gate-test        the own directed test of the constellation SRAM's clock gate; gate-test-netlist runs GATE_NETLIST"
	@echo "make gate-test-mutants  the gate test against 14 mutants of the constellation gate; gate-test-coverage its coverage"
	@echo "make sram-table       per SRAM: hold cells, setup into its inputs, at its gate and out, hold at FF, both grades"
	@echo "make ir-study         the static drop of the layout in FLOW_DIR from its own bump feed, by SRAM and cell"
	@echo "make apb-access-count every locked test in sign-off's netlist build, APB accesses at the pins against the cases"
	@echo "make quad-four-state  the quad top's four-state run: no control output unknown after reset"
	@echo "make clipped-status   the own directed test of STATUS.clipped, IRQ_MASK[7] and ID at LANES 6, 8 and 10"
	@echo "make clipped-status-mutants  the clipped test against 38 mutants of the new logic"
	@echo "make rule-tests       the own directed tests of four request rules: status order, answer at a core reset,"
	@echo "                      LINK write at a burst start, accumulator read abandoned by an APB reset"
	@echo "make power-table-test the power check judging committed tables of both grades and bad ones"
	@echo "make eco-patch        a metal-only ECO's patch on spares and its estimate (eco/README.rst)"
	@echo "make eco              a metal-only ECO on the routed layout, through GDS and views"
	@echo "make eco-signoff      the sign-off command for both grades of the ECO and its own checks"

all: bench place gate


RTL_SOURCES := $(filter-out rtl/rrg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := tb/$(DESIGN)_tb.sv $(sort $(wildcard tb/macros/*.v tb/cells/*.v))
FLOW_SETTINGS := flow/settings.tcl $(sort $(wildcard flow/floorplans/*.tcl))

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

# Both grades' core periods, in ns
BENCH_PERIODS := 0.8333 0.7692

# Runs that are known to fail, as test@period@lanes
# The committed cases were written for 12 clk cycles a pclk period. At 0.7692 ns a pclk period
# holds 13, so the accumulator race's reads meet the core at other cycles than its expected tally
# assumes; at LANES 6 the tally still holds. make bench-1300 runs every test at 0.7692 ns on cases
# written for 13 cycles. A listed run that passes fails the target, so the list stays true.
BENCH_MISSES := accumulator_races@0.7692@8 accumulator_races@0.7692@10

bench: $(BENCH_DIR)/obj/V$(DESIGN)_tb
	@passed=0; failed=0; missed=0; \
	for period in $(BENCH_PERIODS); do \
	  for test in $(BENCH_TESTS); do \
	    log=$(BENCH_DIR)/$${test}_$$period.log; \
	    $(BENCH_DIR)/obj/V$(DESIGN)_tb +test=$$test +period_ns=$$period > $$log 2>&1; \
	    if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=passed; else result=failed; fi; \
	    case " $(BENCH_MISSES) " in *" $$test@$$period@$(LANES) "*) listed=1;; *) listed=0;; esac; \
	    if [ $$result = passed ] && [ $$listed = 0 ]; then \
	      passed=$$((passed + 1)); echo "bench: LANES $(LANES) $$test at $$period ns passed"; \
	    elif [ $$result = failed ] && [ $$listed = 1 ]; then \
	      missed=$$((missed + 1)); echo "bench: LANES $(LANES) $$test at $$period ns failed, a listed miss"; \
	    else \
	      failed=$$((failed + 1)); echo "bench: LANES $(LANES) $$test at $$period ns FAILED ($$result, listed $$listed)"; tail -n 5 $$log; \
	    fi; \
	  done; \
	done; \
	echo "bench: $$passed passed, $$missed listed misses, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every test at 0.7692 ns on the committed cases for 13 clk cycles a pclk period
# The testbench reads its cases from RRG_CASES, so this grade has a build of its own.
GRADE_CASES := tests/cases_1300
GRADE_BENCH_DIR := build/bench_run/lanes$(LANES)_1300

.PHONY: bench-1300 cases-1300

$(GRADE_BENCH_DIR)/obj/V$(DESIGN)_tb: $(call stamps,rtl/rrg_pkg.sv $(RTL_SOURCES) $(BENCH_SOURCES))
	mkdir -p $(GRADE_BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) +define+RRG_LANES=$(LANES) \
	  +define+RRG_CASES=\"$(GRADE_CASES)\" --top-module $(DESIGN)_tb --Mdir $(GRADE_BENCH_DIR)/obj \
	  rtl/rrg_pkg.sv $(RTL_SOURCES) $(BENCH_SOURCES) > $(GRADE_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(GRADE_BENCH_DIR)/build.log; exit 1; }

bench-1300: $(GRADE_BENCH_DIR)/obj/V$(DESIGN)_tb
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(GRADE_BENCH_DIR)/$$test.log; \
	  $(GRADE_BENCH_DIR)/obj/V$(DESIGN)_tb +test=$$test +period_ns=0.7692 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "bench-1300: LANES $(LANES) $$test passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench-1300: LANES $(LANES) $$test FAILED"; tail -n 5 $$log; \
	  fi; \
	done; \
	echo "bench-1300: $$passed passed, $$failed failed on $(GRADE_CASES)"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(BENCH_TESTS)) ]

# Regenerate the 13-cycle cases and compare them with the committed ones
GRADE_CASES_CHECK := build/cases_1300

cases-1300:
	@rm -rf $(GRADE_CASES_CHECK) && mkdir -p $(GRADE_CASES_CHECK)
	@python3 scripts/grade_cases.py --period-ns 0.7692 --output $(GRADE_CASES_CHECK) > $(GRADE_CASES_CHECK)/generate.log 2>&1 \
	  || { tail -n 5 $(GRADE_CASES_CHECK)/generate.log; exit 1; }
	@if diff -r --brief --exclude=README.rst --exclude=generate.log $(GRADE_CASES) $(GRADE_CASES_CHECK); then \
	  echo "cases-1300: $$(find $(GRADE_CASES) -type f ! -name README.rst | wc -l) files in $(GRADE_CASES) equal the generator's"; \
	else \
	  echo "cases-1300: FAIL $(GRADE_CASES) differs from the generator's output in $(GRADE_CASES_CHECK)"; exit 1; \
	fi

bench-lanes:
	$(MAKE) --no-print-directory LANES=6 bench bench-1300
	$(MAKE) --no-print-directory LANES=10 bench bench-1300

# Layout stages
# Each stage reads the database of the one before and writes its own with a DEF beside it.
# One layout serves both speed grades. It is built against the faster one, and the final timing
# and the views cover the functional SDC of each grade and the shift SDC.
LAYOUT_SDC := constraints/$(DESIGN)_1300_func.sdc
GRADE_SDCS := $(DESIGN)_1300_func $(DESIGN)_func $(DESIGN)_shift
# FLOORPLAN names the outline's description in flow/floorplans. Left empty, settings.tcl picks it.
FLOORPLAN ?=
LAYOUT_ENV = RUN_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/$(DESIGN).v SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
  FLOORPLAN=$(FLOORPLAN)

define layout_stage
$(FLOW_DIR)/$(2).odb: $(3) $(call stamps,flow/$(1).tcl $(FLOW_SETTINGS) $(4))
	mkdir -p $(FLOW_DIR)/logs
	$(LAYOUT_ENV) $(PNR) $(PNR_OPTIONS) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@echo "flow: $(1) done"
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_DIR)/$(DESIGN).v,$(SDC_FILES) views/$(DESIGN)_1_2.lef))
$(eval $(call layout_stage,pdn,pdn,$(FLOW_DIR)/floorplan.odb,flow/power_grid.tcl))
$(eval $(call layout_stage,scan_insert,scan_insert,$(FLOW_DIR)/pdn.odb,))
$(eval $(call layout_stage,spare_cells,spare_cells,$(FLOW_DIR)/scan_insert.odb,))
$(eval $(call layout_stage,place,global_place,$(FLOW_DIR)/spare_cells.odb,))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(FLOW_DIR)/global_place.odb,))
$(eval $(call layout_stage,detail_place,place,$(FLOW_DIR)/scan_stitch.odb,))
$(eval $(call layout_stage,place_repair,place_repair,$(FLOW_DIR)/place.odb,flow/figures.tcl))
$(eval $(call layout_stage,cts,cts,$(FLOW_DIR)/place_repair.odb,flow/clock_report.tcl flow/figures.tcl flow/scan_order.tcl))
$(eval $(call layout_stage,route,route,$(FLOW_DIR)/cts.odb,flow/figures.tcl))
$(eval $(call layout_stage,eco,final,$(FLOW_DIR)/route.odb,flow/figures.tcl))

# GDS, views and final reports
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(call stamps,flow/stream_gds.py)
	RUN_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/stream_gds.py > $(FLOW_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/stream_gds.log; exit 1; }
	@echo "flow: GDS written"

MODEL_CORNERS := slow fast typical
# The views of release 2.4 serve the quad top. The models also time shift: written with scan_enable
# free, they add its own arcs. The abstract leaves the M9 supply straps open for the top's bump pads.
SCAN_MODEL := $(DESIGN)_2_4

$(FLOW_DIR)/views/$(DESIGN)_slow.lib: $(FLOW_DIR)/final.odb $(call stamps,flow/views.tcl flow/timing_model.tcl flow/timing_model_reset.tcl \
  scripts/mend_reset_arcs.py scripts/quad_slot_abstract.py flow/final_timing.tcl)
	$(LAYOUT_ENV) $(PNR) $(PNR_OPTIONS) flow/views.tcl > $(FLOW_DIR)/logs/views.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/views.log; exit 1; }
	for sdc in $(DESIGN)_func $(DESIGN)_shift; do \
	  $(LAYOUT_ENV) SDC_FILE=constraints/$$sdc.sdc CONSTRAINTS_ONLY=1 $(PNR) $(PNR_OPTIONS) flow/views.tcl \
	    > $(FLOW_DIR)/logs/views_$$sdc.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/views_$$sdc.log; exit 1; }; \
	done
	for corner in $(MODEL_CORNERS); do \
	  $(LAYOUT_ENV) MODEL_CORNER=$$corner $(PNR) $(PNR_OPTIONS) flow/timing_model.tcl > $(FLOW_DIR)/logs/timing_model_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/timing_model_$$corner.log; exit 1; }; \
	  $(LAYOUT_ENV) MODEL_CORNER=$$corner MODEL_NAME=$(SCAN_MODEL)_$$corner MODEL_FREE_SCAN_ENABLE=1 $(PNR) $(PNR_OPTIONS) \
	    flow/timing_model.tcl > $(FLOW_DIR)/logs/timing_model_scan_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/timing_model_scan_$$corner.log; exit 1; }; \
	  $(LAYOUT_ENV) MODEL_CORNER=$$corner MODEL_NAME=$(SCAN_MODEL)_$$corner $(PNR) $(PNR_OPTIONS) flow/timing_model_reset.tcl \
	    > $(FLOW_DIR)/logs/timing_model_reset_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/timing_model_reset_$$corner.log; exit 1; }; \
	  python3 scripts/mend_reset_arcs.py --lib $(FLOW_DIR)/views/$(SCAN_MODEL)_$$corner.lib \
	    --delays $(FLOW_DIR)/views/$(SCAN_MODEL)_$${corner}_reset.txt || exit 1; \
	done
# Drop the banner comments above the first statement of the abstract and the models. They name
# the writer and its version, and the copies committed in views/ are compared with these files.
	sed -i '0,/^VERSION /{/^#/d}' $(FLOW_DIR)/views/$(DESIGN).lef
	python3 scripts/quad_slot_abstract.py $(FLOW_DIR)/views/$(DESIGN).lef $(FLOW_DIR)/views/$(SCAN_MODEL).lef
	sed -i '0,/^library *(/{/^\/\*.*\*\/$$/d}' $(MODEL_CORNERS:%=$(FLOW_DIR)/views/$(DESIGN)_%.lib) \
	  $(MODEL_CORNERS:%=$(FLOW_DIR)/views/$(SCAN_MODEL)_%.lib)
	for sdc in $(GRADE_SDCS); do \
	  $(LAYOUT_ENV) SDC_FILE=constraints/$$sdc.sdc $(PNR) $(PNR_OPTIONS) flow/final_timing.tcl > $(FLOW_DIR)/logs/final_timing_$$sdc.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/final_timing_$$sdc.log; exit 1; }; \
	done
	@echo "flow: views written"

route: $(FLOW_DIR)/final.odb

gds: $(FLOW_DIR)/final.gds

views: $(FLOW_DIR)/views/$(DESIGN)_slow.lib

final-picture: $(FLOW_DIR)/final.odb
	RUN_DIR=$(FLOW_DIR) PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_FILE=$(FLOW_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/final_picture.log 2>&1

gate-picture: $(FLOW_DIR)/final.odb
	RUN_DIR=$(FLOW_DIR) PICTURE_FILE=$(FLOW_DIR)/sram_gates.png QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit flow/gate_picture.tcl > $(FLOW_DIR)/logs/gate_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/gate_picture.log; exit 1; }

flow place: $(FLOW_DIR)/place.odb
	@grep -h -E '^(tns|wns|worst slack)|Design area' $(FLOW_DIR)/logs/detail_place.log || true

# Placement gate in both modes, and the floorplan check
gate: $(FLOW_DIR)/place.odb $(call stamps,flow/check_place.tcl)
	for sdc in $(DESIGN)_1300_func $(DESIGN)_shift; do \
	  RUN_DIR=$(FLOW_DIR) SDC_FILE=constraints/$$sdc.sdc $(PNR) $(PNR_OPTIONS) flow/check_place.tcl \
	    > $(FLOW_DIR)/logs/gate_$$sdc.log 2>&1 || { grep -E 'gate|rror' $(FLOW_DIR)/logs/gate_$$sdc.log; exit 1; }; \
	  grep -E '^gate: .* passes' $(FLOW_DIR)/logs/gate_$$sdc.log; \
	done
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def

floorplan-check: gate

# Floorplan study
# Each candidate outline is placed in a folder of its own, timed in both grades at placement and
# after a global route, with its overflow, wire length, port distances, floorplan check and
# picture in study.log.
STUDY_FLOORPLANS := tall_a tall_b
STUDY_DIR := build/study

floorplan-study:
	for plan in $(STUDY_FLOORPLANS); do \
	  dir=$(STUDY_DIR)/$$plan; \
	  $(MAKE) --no-print-directory $$dir/place.odb FLOW_DIR=$$dir FLOORPLAN=$$plan || exit 1; \
	  RUN_DIR=$$dir FLOORPLAN=$$plan THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(PNR) $(PNR_OPTIONS) flow/study.tcl \
	    > $$dir/logs/study.log 2>&1 || { tail -n 20 $$dir/logs/study.log; exit 1; }; \
	  { grep -i -E '^study:|total wirelength|overflow' $$dir/logs/study.log; \
	    FLOORPLAN=$$plan python3 scripts/port_distance.py $$dir/place.def; \
	    FLOORPLAN=$$plan python3 scripts/check_floorplan.py $$dir/place.def | tail -n 1; } > $$dir/study.txt 2>&1; \
	  RUN_DIR=$$dir FLOORPLAN=$$plan QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	    > $$dir/logs/picture.log 2>&1; \
	  echo "floorplan study: $$plan"; cat $$dir/study.txt; \
	done

picture: $(FLOW_DIR)/place.odb
	RUN_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# The project's own checks on the final layout
# Each runs even when one before it fails, and the summary line counts them.
CHECKS_DIR := build/checks_run/lanes$(LANES)
SIMULATE ?= tools/simulate.sh

own-checks: $(FLOW_DIR)/final.odb $(FLOW_DIR)/views/$(DESIGN)_slow.lib
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	run() { name=$$1; shift; echo "own checks: $$name"; \
	  if "$$@" > $(CHECKS_DIR)/$$name.log 2>&1; then passed=$$((passed + 1)); tail -n 3 $(CHECKS_DIR)/$$name.log; \
	  else failed=$$((failed + 1)); echo "own checks: $$name FAILED"; tail -n 12 $(CHECKS_DIR)/$$name.log; fi; }; \
	run netlist env LAYOUT_DEF=$(FLOW_DIR)/final.def NETLIST_OUT=$(CHECKS_DIR)/final.v FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads $(THREADS) scripts/write_netlist.tcl; \
	run spares python3 scripts/check_spares.py $(CHECKS_DIR)/final.v $(FLOW_DIR)/final.def; \
	run revision python3 scripts/check_revision.py $(CHECKS_DIR)/final.v $(FLOW_DIR)/final.def; \
	run scan_shift python3 scripts/scan_shift.py $(CHECKS_DIR)/final.v --simulator $(SIMULATE) --work $(CHECKS_DIR)/scan; \
	run four_state python3 scripts/four_state.py --netlist $(CHECKS_DIR)/final.v --simulator $(SIMULATE) --work $(CHECKS_DIR)/four_state; \
	run constellation_gate $(MAKE) --no-print-directory gate-test-netlist GATE_NETLIST=$(CHECKS_DIR)/final.v; \
	run floorplan python3 scripts/check_floorplan.py $(FLOW_DIR)/final.def; \
	run layout env FLOW_HOME=$(FLOW_HOME) python3 scripts/check_layout.py $(FLOW_DIR)/final.def --routed; \
	run abstract python3 scripts/check_abstract.py $(FLOW_DIR)/views/$(DESIGN).lef $(FLOW_DIR)/final.def \
	  $(REFERENCE_OPTION); \
	run feed_points python3 scripts/feed_points.py $(FLOW_DIR)/final.def --check $(SIGNOFF_LAYOUT); \
	run clock_tree env LAYOUT_DEF=$(FLOW_DIR)/final.def SPEF_FILE=$(FLOW_DIR)/final.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads $(THREADS) scripts/clock_tree.tcl; \
	run power_shares env FLOW_HOME=$(FLOW_HOME) python3 scripts/power_shares.py $(FLOW_DIR)/final.def --spef $(FLOW_DIR)/final.spef \
	  --grade 1.2 --grade 1.3 --simulator $(SIMULATE) --work $(CHECKS_DIR)/power --threads $(THREADS); \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Whole sign-off from a clean checkout: every stage to GDS, the command, then the own checks
SIGNOFF_OPTIONS ?= --release

# Release 2.4, the block in both grades and the quad top above it in both grades
# The block and the top are built first at THREADS, so that they repeat exactly. Their sign-off
# runs then go in two lanes side by side, of SIGNOFF_LANE_THREADS each, one lane a grade: the
# block's run, then the top's, which reads the block's run of its grade, then own checks. Each
# lane keeps its log in build/signoff. Three block runs at once outgrew the machine's 47 GB; a
# block run beside a top run stays within it.
SIGNOFF_LANE_THREADS ?= 7
SIGNOFF_LANES := a b

signoff-lane-a:
	status=0; \
	signoff run $(SIGNOFF_CONFIG_1300) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	signoff run $(QUAD_SIGNOFF_CONFIG_1300) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-lane-b:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	signoff run $(QUAD_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory quad-own-checks || status=1; \
	exit $$status

signoff: route gds views final-picture quad-gds quad-picture
	@mkdir -p build/signoff
	@echo "signoff: release $(RELEASE) in lanes $(SIGNOFF_LANES), logs in build/signoff/lane_*.log"
	@for lane in $(SIGNOFF_LANES); do \
	  ( $(MAKE) --no-print-directory signoff-lane-$$lane THREADS=$(SIGNOFF_LANE_THREADS) > build/signoff/lane_$$lane.log 2>&1; \
	    echo $$? > build/signoff/lane_$$lane.status ) & \
	done; \
	wait; \
	status=0; \
	for lane in $(SIGNOFF_LANES); do \
	  echo "signoff: lane $$lane"; \
	  grep -E '^(SIGNOFF |own checks[ a-z]*: [0-9]+ passed)' build/signoff/lane_$$lane.log \
	    || { echo "signoff: lane $$lane printed no verdict"; status=1; }; \
	  [ "$$(cat build/signoff/lane_$$lane.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status

# The quad top's own checks on its final layout
# Each runs even when one before it fails, and the summary line counts them.
QUAD_CHECKS := quad-floorplan-check quad-scan-shift quad-four-state flat-timing

quad-own-checks: $(QUAD_FLOW_DIR)/final.odb
	@passed=0; failed=0; \
	for check in $(QUAD_CHECKS); do \
	  echo "own checks of the top: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own checks of the top: $$check FAILED"; fi; \
	done; \
	echo "own checks of the top: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off's early check on the placed design
early: $(FLOW_DIR)/place.odb $(QUAD_FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG_1300) --early $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def
	signoff run $(QUAD_SIGNOFF_CONFIG_1300) --early $(QUAD_FLOW_DIR)/place.def
	signoff run $(QUAD_SIGNOFF_CONFIG) --early $(QUAD_FLOW_DIR)/place.def

# Sign-off's function checks
# The 1.3 GHz grade runs the same RTL on its own cases at its own period, so it repeats the bench
# but not coverage and mutants. The quad top's configurations run lock, design and bench.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)
	signoff run $(SIGNOFF_CONFIG_1300) --only lock,design,bench -j $(THREADS) --out build/signoff/$(DESIGN)_t_1300_function

signoff-function-quad:
	signoff run $(QUAD_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/$(DESIGN)_quad_function
	signoff run $(QUAD_SIGNOFF_CONFIG_1300) --only lock,design,bench -j $(THREADS) --out build/signoff/$(DESIGN)_quad_1300_function

# The own test of the SRAM clock gates
include tb/own/own.mk

# The quad top's testbench
include tb/quad/quad.mk

# The next metal-only ECO on the routed layout
include eco/eco.mk

# The quad top: its layout, own checks, scan flush and flat timing
include flow/quad/quad.mk
include flow/quad/quad_checks.mk
include tb/quad/quad_scan.mk
include tb/quad/quad_four_state.mk
include scripts/flat_timing.mk

# Per-SRAM timing table and hold cells by class
include flow/sram_table.mk

# Static drop study
# Sign-off's drop check needs the bench's activity. The study takes the SRAMs at sign-off's
# power figures of release 2.0 and the cells by area, and feeds each net at the bump points of
# the layout itself, so grids can be compared in minutes.
IR_STUDY_DIR = build/ir_study/$(notdir $(FLOW_DIR))

.PHONY: ir-study
ir-study: $(FLOW_DIR)/final.odb
	mkdir -p $(IR_STUDY_DIR)
	python3 scripts/feed_points.py $(FLOW_DIR)/final.def > $(IR_STUDY_DIR)/feed.toml
	RUN_DIR=$(FLOW_DIR) STUDY_FEED=$(IR_STUDY_DIR)/feed.toml STUDY_DIR=$(IR_STUDY_DIR) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads $(THREADS) flow/ir_study.tcl > $(IR_STUDY_DIR)/study.log 2>&1 \
	  || { tail -n 20 $(IR_STUDY_DIR)/study.log; exit 1; }
	grep '^ir study:' $(IR_STUDY_DIR)/study.log

# APB accesses of the locked bench at the netlist's pins, in sign-off's own netlist build
include tb/apb_count.mk

# Hand-off package
# The layout and its views, the power report of the own check and a manifest, all from one build.
HANDOFF_DIR := build/handoff
VIEW_DIR = $(FLOW_DIR)/views
POWER_GRADES := 1200 1300
POWER_REPORTS := $(POWER_GRADES:%=$(CHECKS_DIR)/power/power_table_%.csv)
HANDOFF_VIEWS := $(DESIGN).lef $(DESIGN).v $(MODEL_CORNERS:%=$(DESIGN)_%.lib) $(MODEL_CORNERS:%=$(DESIGN)_%.spef) \
  $(DESIGN)_func.sdc $(DESIGN)_1300_func.sdc $(DESIGN)_shift.sdc

# Releases 2.2 to 2.4 keep the outline and the signal pins of 2.0, and move the M9 supply straps.
PIN_REFERENCE := views/$(DESIGN)_2_0.lef
REFERENCE_OPTION = $(if $(PIN_REFERENCE),--reference $(PIN_REFERENCE) --signal-pins)

# One run measures both grades, side by side on the same netlist.
$(POWER_REPORTS) &: $(FLOW_DIR)/final.odb $(call stamps,scripts/power_shares.py scripts/power.tcl scripts/cell_models.py \
  scripts/write_netlist.tcl $(FLOW_SETTINGS) $(wildcard constraints/*.sdc) $(BENCH_SOURCES))
	mkdir -p $(CHECKS_DIR)
	env FLOW_HOME=$(FLOW_HOME) python3 scripts/power_shares.py $(FLOW_DIR)/final.def --spef $(FLOW_DIR)/final.spef \
	  --grade 1.2 --grade 1.3 --simulator $(SIMULATE) --work $(CHECKS_DIR)/power --threads $(THREADS) \
	  | tee $(CHECKS_DIR)/power_shares.log

# REVISION=$(ECO_RELEASE) packs a metal-only ECO's layout into a folder of its own.
REVISION ?= $(RELEASE)
ifeq ($(REVISION),$(RELEASE))
PACKED_FLOW_DIR = $(FLOW_DIR)
PACKED_CHECKS_DIR = $(CHECKS_DIR)
PACKED_POWER_REPORTS = $(POWER_REPORTS)
else ifeq ($(REVISION),$(ECO_RELEASE))
HANDOFF_DIR := $(ECO_DIR)/handoff
PACKED_FLOW_DIR = $(ECO_FLOW_DIR)
PACKED_CHECKS_DIR = $(ECO_CHECKS_DIR)
PACKED_POWER_REPORTS = $(ECO_POWER_REPORTS)
else ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(error REVISION is $(REVISION), not $(RELEASE) or an ECO's ECO_RELEASE)
endif

handoff: $(PACKED_FLOW_DIR)/final.gds $(PACKED_FLOW_DIR)/views/$(DESIGN)_slow.lib $(PACKED_POWER_REPORTS)
	python3 scripts/check_abstract.py $(PACKED_FLOW_DIR)/views/$(DESIGN).lef $(PACKED_FLOW_DIR)/final.def \
	  $(REFERENCE_OPTION)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(PACKED_FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_VIEWS:%=$(PACKED_FLOW_DIR)/views/%) $(HANDOFF_DIR)
	for grade in $(POWER_GRADES); do \
	  cp $(PACKED_CHECKS_DIR)/power/power_table_$$grade.csv $(HANDOFF_DIR)/$(DESIGN)_power_typical_$$grade.csv || exit 1; \
	done
ifeq ($(REVISION),$(RELEASE))
# Release 2.4 packs its abstract with the M9 straps open and its models of both modes under the
# package's names, and the row's record
	python3 scripts/check_abstract.py $(PACKED_FLOW_DIR)/views/$(SCAN_MODEL).lef $(PACKED_FLOW_DIR)/final.def
	cp $(PACKED_FLOW_DIR)/views/$(SCAN_MODEL).lef $(HANDOFF_DIR)/$(DESIGN).lef
	for corner in $(MODEL_CORNERS); do cp $(PACKED_FLOW_DIR)/views/$(SCAN_MODEL)_$$corner.lib $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib || exit 1; done
	cp runs/rev24.rst $(HANDOFF_DIR)/regnitz_rrg_row.rst
endif
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --design $(DESIGN) --release $(REVISION)

# Copy the abstract and the timing models of this release over the committed ones in views/
RELEASE_VIEW = views/$(DESIGN)_$(subst .,_,$(RELEASE))

# Release 2.4's views are the ones written under its own names; the copies of 2.0 to 2.3 stay as they are.
update-views: $(VIEW_DIR)/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(VIEW_DIR)/$(SCAN_MODEL).lef $(FLOW_DIR)/final.def $(REFERENCE_OPTION)
	cp $(VIEW_DIR)/$(SCAN_MODEL).lef $(RELEASE_VIEW).lef
	for corner in $(MODEL_CORNERS); do cp $(VIEW_DIR)/$(SCAN_MODEL)_$$corner.lib $(RELEASE_VIEW)_$$corner.lib || exit 1; done

# The power check's judgement of committed tables, both grades and bad ones
power-table-test:
	bash scripts/check_power_table.sh

# Everything CI runs, step by step
CI_STEPS := signoff-function signoff-function-quad bench-lanes cases-1300 sram-clocks gate-test clipped-status rule-tests \
  power-table-test synth place gate equivalence quad-ci early

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)
