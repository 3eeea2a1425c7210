# Flat timing of the quad row

# Each run reads both levels' netlists and parasitics, with every slot's under its instance, and
# times the row flat. A second session per run times the top with the block's timing models,
# and flat_compare.py holds the models' slack at every slot pin against flat. The sessions run one
# at a time, so that memory is that of one flat row.
FLAT_TIMING_DIR := build/flat_timing
FLAT_TOP := regnitz_rrg_quad
FLAT_TOP_FLOW_DIR ?= build/flow/quad
FLAT_TOP_DB ?= $(FLAT_TOP_FLOW_DIR)/final.odb
FLAT_TOP_NETLIST ?= $(FLAT_TIMING_DIR)/$(FLAT_TOP).v
# The kit's extraction rules hold one model, so the top's flow writes one SPEF for every corner.
# A pattern with CORNER in it takes a file for each.
FLAT_TOP_SPEF_PATTERN ?= $(FLAT_TOP_FLOW_DIR)/final.spef
FLAT_SDC_DIR ?= constraints
FLAT_BLOCK_VIEWS ?= $(FLOW_DIR)/views

# The block's models of release 2.4 carry the scan arcs, as those of 2.1 to 2.3 did.
FLAT_MODEL_RELEASE ?= 2_4
FLAT_MODEL_PATTERN = views/$(DESIGN)_$(FLAT_MODEL_RELEASE)_CORNER.lib

# Runs as mode:period:constraints, each at both corners
FLAT_RUNS := func:833.3:$(FLAT_TOP)_func func:769.2:$(FLAT_TOP)_1300_func shift:10000:$(FLAT_TOP)_shift
FLAT_CORNERS := slow fast
FLAT_VIEWS := model flat

flat_word = $(word $(2),$(subst :, ,$(1)))
flat_name = $(1)_$(call flat_word,$(2),1)_$(call flat_word,$(2),2)_$(3)
FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(foreach corner,$(FLAT_CORNERS),$(foreach view,$(FLAT_VIEWS),\
  $(FLAT_TIMING_DIR)/$(call flat_name,$(view),$(run),$(corner)).rpt)))
FLAT_PAIRS := $(foreach run,$(FLAT_RUNS),$(foreach corner,$(FLAT_CORNERS),\
  --pair $(FLAT_TIMING_DIR)/$(call flat_name,model,$(run),$(corner)).rpt $(FLAT_TIMING_DIR)/$(call flat_name,flat,$(run),$(corner)).rpt))

# One session: view, mode, period, corner, constraints, report, and the model library
# Inputs that are missing stay out of the prerequisites, so that the script names them and fails.
define flat_session_command
mkdir -p $(FLAT_TIMING_DIR)/logs; rm -f $(6); \
log=$(FLAT_TIMING_DIR)/logs/$(notdir $(basename $(6))); \
FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_PERIOD=$(3) FLAT_CORNER=$(4) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst CORNER,$(4),$(FLAT_TOP_SPEF_PATTERN)) TOP_SDC=$(FLAT_SDC_DIR)/$(5).sdc \
  BLOCK_NETLIST=$(FLAT_BLOCK_VIEWS)/$(DESIGN).v BLOCK_SPEF=$(FLAT_BLOCK_VIEWS)/$(DESIGN)_$(4).spef \
  MODEL_LIB=$(7) REPORT_FILE=$(6) \
  /usr/bin/time -v -o $$log.time $(PNR) $(PNR_OPTIONS) scripts/flat_timing.tcl > $$log.log 2>&1 \
  || { grep -h 'flat_timing: FAIL' $$log.log || tail -n 20 $$log.log; rm -f $(6); exit 1; }; \
test -s $(6) || { echo "flat-timing: $(1) $(2) $(3) $(4) wrote no report"; exit 1; }; \
seconds=$$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' $$log.time); \
memory=$$(awk '/Maximum resident set size/ {printf "%.2f GB", $$NF / 1048576}' $$log.time); \
echo "flat-timing: $(1) $(2) $(3) $(4): $$(sed -n 's/^summary //p' $(6)), $$seconds, $$memory"
endef

# The top's netlist, written from its final database
$(FLAT_TIMING_DIR)/$(FLAT_TOP).v: scripts/flat_timing.tcl $(wildcard $(FLAT_TOP_DB))
	@mkdir -p $(FLAT_TIMING_DIR)/logs
	@FLAT_VIEW=netlist TOP_DB=$(FLAT_TOP_DB) TOP_NETLIST=$@ THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
	  $(PNR) $(PNR_OPTIONS) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/logs/netlist.log 2>&1 \
	  || { grep -h 'flat_timing: FAIL' $(FLAT_TIMING_DIR)/logs/netlist.log || tail -n 20 $(FLAT_TIMING_DIR)/logs/netlist.log; exit 1; }
	@echo "flat-timing: top netlist written from $(FLAT_TOP_DB)"

define flat_session
$(FLAT_TIMING_DIR)/$(call flat_name,$(1),$(2),$(3)).rpt: scripts/flat_timing.tcl $(call stamps,flow/settings.tcl) \
  $(FLAT_TOP_NETLIST) $(wildcard $(FLAT_SDC_DIR)/$(FLAT_TOP)_*.sdc $(subst CORNER,$(3),$(FLAT_TOP_SPEF_PATTERN))) \
  $(if $(filter flat,$(1)),$(wildcard $(FLAT_BLOCK_VIEWS)/$(DESIGN).v $(FLAT_BLOCK_VIEWS)/$(DESIGN)_$(3).spef),$(call stamps,$(wildcard $(subst CORNER,$(3),$(FLAT_MODEL_PATTERN)))))
	@$$(call flat_session_command,$(1),$(call flat_word,$(2),1),$(call flat_word,$(2),2),$(3),$(call flat_word,$(2),3),$$@,$(subst CORNER,$(3),$(FLAT_MODEL_PATTERN)))
endef

$(foreach run,$(FLAT_RUNS),$(foreach corner,$(FLAT_CORNERS),$(foreach view,$(FLAT_VIEWS),\
  $(eval $(call flat_session,$(view),$(run),$(corner))))))

.PHONY: flat-timing flat-timing-test

flat-timing:
	@echo "flat-timing: $(FLAT_TOP_NETLIST) with the block's $(FLAT_BLOCK_VIEWS), models of release $(subst _,.,$(FLAT_MODEL_RELEASE))"
	@mkdir -p $(FLAT_TIMING_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) -k -j1 $(FLAT_REPORTS) || status=1; \
	python3 scripts/flat_compare.py $(FLAT_PAIRS) --flat-must-meet --table $(FLAT_TIMING_DIR)/compare.csv \
	  --differences $(FLAT_TIMING_DIR)/differences.txt > $(FLAT_TIMING_DIR)/compare.log 2>&1 || status=1; \
	cat $(FLAT_TIMING_DIR)/compare.log; \
	if [ $$status -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; \
	exit $$status

# The comparison seen failing
# A copy of the slow model, with the late clock arc of one output 20 ps faster, is timed at
# 833.3 ps in func mode. Its slack at that pin must rise by 21 ps (the 20 ps and the top's 5%
# derate), and flat_compare must fail on the pin in every slot.
FLAT_TEST_DIR := $(FLAT_TIMING_DIR)/test
FLAT_TEST_RUN := func:833.3:$(FLAT_TOP)_func
FLAT_TEST_MODEL := $(FLAT_TIMING_DIR)/$(call flat_name,model,$(FLAT_TEST_RUN),slow).rpt
FLAT_TEST_FLAT := $(FLAT_TIMING_DIR)/$(call flat_name,flat,$(FLAT_TEST_RUN),slow).rpt

flat-timing-test: $(FLAT_TEST_MODEL) $(FLAT_TEST_FLAT)
	@rm -rf $(FLAT_TEST_DIR) && mkdir -p $(FLAT_TEST_DIR)
	@python3 scripts/flat_compare.py --pair $(FLAT_TEST_MODEL) $(FLAT_TEST_FLAT) --table $(FLAT_TEST_DIR)/base.csv \
	  --differences $(FLAT_TEST_DIR)/base_differences.txt > $(FLAT_TEST_DIR)/base.log 2>&1 || true
	@python3 scripts/flat_faster_arc.py --lib $(subst CORNER,slow,$(FLAT_MODEL_PATTERN)) --choose-from $(FLAT_TEST_DIR)/base.csv \
	  --output $(FLAT_TEST_DIR)/$(DESIGN)_faster_slow.lib | tee $(FLAT_TEST_DIR)/arc.log
	@$(call flat_session_command,model,func,833.3,slow,$(FLAT_TOP)_func,$(FLAT_TEST_DIR)/model_faster.rpt,$(FLAT_TEST_DIR)/$(DESIGN)_faster_slow.lib)
	@pin=$$(sed -n 's/^flat_faster_arc: \([^ ]*\): clock arc.*/\1/p' $(FLAT_TEST_DIR)/arc.log); \
	status=0; \
	python3 scripts/flat_compare.py --pair $(FLAT_TEST_DIR)/model_faster.rpt $(FLAT_TEST_FLAT) --table $(FLAT_TEST_DIR)/faster.csv \
	  --differences $(FLAT_TEST_DIR)/faster_differences.txt > $(FLAT_TEST_DIR)/faster.log 2>&1 || status=$$?; \
	grep -F "$$pin setup" $(FLAT_TEST_DIR)/faster.log; tail -n 1 $(FLAT_TEST_DIR)/faster.log; \
	before=$$(grep -F "pin u_slot0/$$pin " $(FLAT_TEST_MODEL) | awk '{print $$6}'); \
	after=$$(grep -F "pin u_slot0/$$pin " $(FLAT_TEST_DIR)/model_faster.rpt | awk '{print $$6}'); \
	rise=$$(awk -v a="$$after" -v b="$$before" 'BEGIN {printf "%.2f", a - b}'); \
	echo "flat-timing-test: u_slot0/$$pin model setup slack $$before ps before, $$after ps with the faster arc"; \
	caught=$$(grep -c -F "$$pin setup: the model is" $(FLAT_TEST_DIR)/faster.log); \
	if [ $$status -eq 1 ] && [ "$$caught" -eq 4 ] && awk -v r="$$rise" 'BEGIN {exit !(r > 19 && r < 21.5)}'; then \
	  echo "flat-timing-test: PASS flat_compare failed on $$pin in all four slots"; \
	else \
	  echo "flat-timing-test: FAIL flat_compare exit $$status, $$caught slots caught, slack rose $$rise ps"; exit 1; \
	fi
