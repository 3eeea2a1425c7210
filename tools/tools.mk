# Tool commands and rules

# Tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

# Threads for every tool
THREADS ?= 4
SYNTH_OPTIONS ?=
PNR_OPTIONS ?= -threads $(THREADS) -no_splash -exit
SIM_OPTIONS ?= --threads $(THREADS) --build-threads $(THREADS)
EQCHECK_OPTIONS ?=

# Size of the design
LANES ?= 8

# Slow corner views, LVT first
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_CELL_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_CELL_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_CELL_GROUPS))))
MACRO_LIBS = $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x64.lib fakeram7_64x28.lib fakeregfile_64x64.lib)

# Sources, package first
RTL_FILES ?= rtl/rrg_pkg.sv $(filter-out rtl/rrg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The quad top's constraints are its own
SDC_FILES = $(filter-out constraints/regnitz_rrg_quad%,$(wildcard constraints/*.sdc))

# Synthesis
SYNTH_ROOT = build/synth
SYNTH_DIR = $(SYNTH_ROOT)/lanes$(LANES)

SYNTH_ENV = RRG_LANES=$(LANES) SYNTH_THREADS=$(THREADS) \
	SLOW_CELL_LIBS="$(SLOW_CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)"

$(SYNTH_DIR)/regnitz_rrg.v: $(call stamps,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR) SYNTH_GROUPED=0 \
	  $(SYNTH) $(SYNTH_OPTIONS) tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^synth:|FLOW-04|SDC-|ERROR' $(SYNTH_DIR)/synth.log

# Synthesis of a patched copy of the RTL
# The command of the rule above, into folder $(1) from RTL files $(2), redone on $(3). The netlist
# names no source path, so the same sources give the same bytes as the rule above.
define synth_patched
$(1)/regnitz_rrg.v: $(3)
	mkdir -p $(1)
	$$(SYNTH_ENV) SYNTH_DIR=$(1) SYNTH_GROUPED=0 \
	  $$(SYNTH) $$(SYNTH_OPTIONS) tools/synth.tcl $(2) > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }
	grep -E '^synth:|FLOW-04|SDC-|ERROR' $(1)/synth.log
endef

# Counts by module, from a second build with the cells grouped
$(SYNTH_DIR)/modules/summary.txt: $(SYNTH_DIR)/regnitz_rrg.v
	mkdir -p $(SYNTH_DIR)/modules
	$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR)/modules SYNTH_GROUPED=1 \
	  $(SYNTH) $(SYNTH_OPTIONS) tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/modules/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/modules/synth.log; exit 1; }

$(SYNTH_ROOT)/regnitz_rrg.v: $(SYNTH_DIR)/regnitz_rrg.v
	cp $< $@

.PHONY: synth synth-modules synth-sizes equivalence
synth: $(SYNTH_DIR)/regnitz_rrg.v
	cp $< $(SYNTH_ROOT)/regnitz_rrg.v
	cat $(SYNTH_DIR)/summary.txt

synth-modules: $(SYNTH_DIR)/modules/summary.txt
	cat $<

synth-sizes:
	for lanes in 6 8 10; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LANES=$$lanes synth-modules || exit 1; \
	done
	for lanes in 6 8 10; do cat $(SYNTH_ROOT)/lanes$$lanes/summary.txt $(SYNTH_ROOT)/lanes$$lanes/modules/summary.txt; done

# Equivalence of the netlist with the RTL
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in
# the real synthesis folder and reads the run one folder below.
$(SYNTH_DIR)/equivalence.json: $(SYNTH_DIR)/regnitz_rrg.v tools/equivalence.yaml
	sed -e 's|@RUN@|lanes$(LANES)|g' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	    tools/equivalence.yaml > $(SYNTH_DIR)/equivalence.yaml
	cd $$(realpath $(SYNTH_ROOT)) && time $(EQCHECK) $(EQCHECK_OPTIONS) --config lanes$(LANES)/equivalence.yaml

equivalence: $(SYNTH_DIR)/equivalence.json

# Quad top
# The four slots are the hardened block, a cell of its timing model, so only the top's own RTL
# is synthesized, with the block's reset synchronizer that it reuses.
QUAD_RTL_FILES ?= rtl/rrg_reset_sync.sv $(sort $(wildcard rtl/quad/*.sv))
QUAD_SLOT_LIB ?= views/regnitz_rrg_2_4_slow.lib
QUAD_SYNTH_DIR = $(SYNTH_ROOT)/quad
QUAD_SDC_FILES = $(wildcard constraints/regnitz_rrg_quad*.sdc)

$(QUAD_SYNTH_DIR)/regnitz_rrg_quad.v: $(call stamps,$(QUAD_RTL_FILES) $(QUAD_SDC_FILES) $(QUAD_SLOT_LIB) tools/synth_quad.tcl)
	mkdir -p $(QUAD_SYNTH_DIR)
	SYNTH_DIR=$(QUAD_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SLOW_CELL_LIBS="$(SLOW_CELL_LIBS)" SLOT_LIB=$(QUAD_SLOT_LIB) \
	  $(SYNTH) $(SYNTH_OPTIONS) tools/synth_quad.tcl $(QUAD_RTL_FILES) > $(QUAD_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(QUAD_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^synth:|FLOW-04|SDC-|ERROR' $(QUAD_SYNTH_DIR)/synth.log

# Equivalence of the top's netlist with its RTL, the slots compared at their pins
# The job runs in the real folder behind build/synth, as the block's does. With no QUAD_NETLIST
# it proves the synthesized netlist; the flow passes its placed netlist.
QUAD_NETLIST ?= $(QUAD_SYNTH_DIR)/regnitz_rrg_quad.v

.PHONY: equivalence-quad
equivalence-quad: $(QUAD_NETLIST) tools/equivalence_quad.yaml
	mkdir -p $(QUAD_SYNTH_DIR)/proof
	cp $(QUAD_NETLIST) $(QUAD_SYNTH_DIR)/proof/netlist.v
	sed -e 's|@RUN@|quad|g' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_CELL_LIBS) $(QUAD_SLOT_LIB),'$(abspath $(lib))',)|" -e 's|,]|]|' \
	    tools/equivalence_quad.yaml > $(QUAD_SYNTH_DIR)/equivalence.yaml
	cd $$(realpath $(SYNTH_ROOT)) && time $(EQCHECK) $(EQCHECK_OPTIONS) --config quad/equivalence.yaml
