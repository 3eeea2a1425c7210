# Metal-only ECO on a routed layout

# The next ECO starts from the released layout unless ECO_BASE_DIR names another run folder. Its
# changes are patches in ECO_PATCH_FOLDER, applied in name order, and its sign-off configuration
# is ECO_CONFIG, which describes the patched design in $(ECO_DIR)/src.
ECO_DIR ?= build/eco
ECO_PATCH_FOLDER ?= eco/patches
ECO_BASE_DIR ?= build/flow/lanes8
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CHECKS_DIR := $(ECO_DIR)/checks
# The next one is release 2.4.1 on the 2.4 layout. Its patches, design description and sign-off
# configurations do not exist yet, so its targets stop until they are written.
ECO_RELEASE ?= 2.4.1
ECO_TAG := $(subst .,_,$(ECO_RELEASE))
ECO_CONFIG ?= signoff/$(DESIGN)_t_$(ECO_TAG).toml
ECO_CONFIG_1300 ?= signoff/$(DESIGN)_t_1300_$(ECO_TAG).toml
ECO_LAYOUT_CONFIG ?= signoff/$(DESIGN)_t_layout_$(ECO_TAG).toml
ECO_PREFIX ?= eco$(subst .,,$(ECO_RELEASE))_
ECO_DESIGN ?= eco/design.json
# The ECO keeps the outline and pins of the layout it starts from
ECO_PIN_REFERENCE ?= views/$(DESIGN)_2_0.lef
ECO_POWER_REPORTS = $(POWER_GRADES:%=$(ECO_CHECKS_DIR)/power/power_table_%.csv)

.PHONY: eco eco-source eco-synth eco-patch eco-picture eco-function eco-own-checks eco-signoff update-views-eco

# Stop the layout targets at other sizes
# An ECO starts from the released LANES 8 layout and has no other size. The patched bench runs
# at every size (eco/bench.mk).
ECO_LAYOUT_GOALS := eco eco-synth eco-patch eco-picture eco-own-checks eco-signoff update-views-eco
ifneq ($(LANES),8)
ifneq ($(filter $(ECO_LAYOUT_GOALS),$(MAKECMDGOALS)),)
$(error an ECO layout exists at LANES 8 only, not at LANES $(LANES))
endif
endif

# Stop the sign-off targets without a configuration
ifneq ($(filter eco-function eco-signoff,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_CONFIG) $(ECO_CONFIG_1300)),)
$(error the ECO has no sign-off configuration $(ECO_CONFIG))
endif
endif

# Patched copy of the sources
# rtl/ and tb/ stay as released. Every change of the ECO is a patch in ECO_PATCH_FOLDER, applied
# in name order to a fresh copy, and a patch that does not apply exactly stops the build. With no
# patch the copy equals the release, and eco-patch stops because nothing changed.
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_FOLDER)/*.patch))
ECO_COPIED := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_RTL_FILES := $(RTL_FILES:rtl/%=$(ECO_SOURCE_DIR)/rtl/%)

# List the copied files and patches, rewritten only when the list changes
$(ECO_DIR)/inputs.txt: FORCE
	@mkdir -p $(dir $@)
	@list="$(ECO_COPIED) $(ECO_PATCHES)"; [ "$$(cat $@ 2>/dev/null)" = "$$list" ] || echo "$$list" > $@

$(ECO_SOURCE_DIR)/patches.txt: $(ECO_DIR)/inputs.txt $(call stamps,$(ECO_COPIED) $(ECO_PATCHES))
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	@echo "eco: copying $(words $(ECO_COPIED)) files of rtl, tb, model and tests"
	@cp --parents $(ECO_COPIED) $(ECO_SOURCE_DIR)
	: > $@.part
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SOURCE_DIR) -i $(CURDIR)/$$patch || { echo "eco: FAIL $$patch does not apply"; exit 1; }; \
	  md5sum $$patch >> $@.part; \
	done
	mv $@.part $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE_DIR)"

# Stamp the patched RTL only after the copy is made
$(call stamps,$(ECO_RTL_FILES)): $(ECO_SOURCE_DIR)/patches.txt

eco-source: $(ECO_SOURCE_DIR)/patches.txt

# Synthesis of the patched RTL
$(eval $(call synth_patched,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),$(call stamps,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)))

eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

# Netlist of the routed layout
$(ECO_PATCH_DIR)/routed.v: $(ECO_BASE_DIR)/final.odb $(call stamps,scripts/write_netlist.tcl $(FLOW_SETTINGS))
	mkdir -p $(ECO_PATCH_DIR)
	LAYOUT_DEF=$(ECO_BASE_DIR)/final.def NETLIST_OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads $(THREADS) scripts/write_netlist.tcl > $(ECO_PATCH_DIR)/routed.log 2>&1 \
	  || { tail -n 20 $(ECO_PATCH_DIR)/routed.log; exit 1; }

# Spare flops for the registers that the patch adds
# Each new register takes the free spare flop nearest the placed registers around it.
ECO_LIBERTY = $(SLOW_CELL_LIBS) $(MACRO_LIBS)

$(ECO_PATCH_DIR)/pairs.txt: $(ECO_PATCH_DIR)/routed.v $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_BASE_DIR)/final.def \
  $(call stamps,scripts/spare_map.py scripts/eco_patch.py)
	python3 scripts/spare_map.py pair --synth $(ECO_SYNTH_DIR)/$(DESIGN).v --routed $(ECO_PATCH_DIR)/routed.v \
	  --def $(ECO_BASE_DIR)/final.def --liberty $(ECO_LIBERTY) --out $@.part > $(ECO_PATCH_DIR)/pair.log 2>&1 \
	  || { tail -n 20 $(ECO_PATCH_DIR)/pair.log; exit 1; }
	mv $@.part $@
	grep 'takes spare' $(ECO_PATCH_DIR)/pair.log

# Cones of the changed register inputs, from the routed and the resynthesized netlist
$(ECO_PATCH_DIR)/cones.json: $(ECO_PATCH_DIR)/pairs.txt $(call stamps,scripts/eco_patch.py)
	rm -f $@ $(ECO_PATCH_DIR)/estimate.txt $(ECO_PATCH_DIR)/estimate.json
	python3 scripts/eco_patch.py --routed $(ECO_PATCH_DIR)/routed.v --synth $(ECO_SYNTH_DIR)/$(DESIGN).v \
	  --liberty $(ECO_LIBERTY) --pairs $(ECO_PATCH_DIR)/pairs.txt --match-values --rectify --prefix $(ECO_PREFIX) \
	  --out $(ECO_PATCH_DIR) > $(ECO_PATCH_DIR)/eco_patch.log 2>&1 \
	  || { tail -n 30 $(ECO_PATCH_DIR)/eco_patch.log; exit 1; }
	test -s $@

# Setup slack of the routed nets that the cones read
$(ECO_PATCH_DIR)/slack.txt: $(ECO_PATCH_DIR)/cones.json $(ECO_BASE_DIR)/final.odb \
  $(call stamps,scripts/net_slack.tcl scripts/spare_map.py $(FLOW_SETTINGS))
	python3 scripts/spare_map.py leaves --cones $< --out $(ECO_PATCH_DIR)/leaves.txt
	LAYOUT_DB=$(ECO_BASE_DIR)/final.odb SPEF_FILE=$(ECO_BASE_DIR)/final.spef NETS_FILE=$(ECO_PATCH_DIR)/leaves.txt \
	  SLACK_FILE=$@.part RUN_DIR=$(ECO_PATCH_DIR) SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) $(PNR_OPTIONS) scripts/net_slack.tcl > $(ECO_PATCH_DIR)/net_slack.log 2>&1 \
	  || { tail -n 20 $(ECO_PATCH_DIR)/net_slack.log; exit 1; }
	mv $@.part $@

# Spares for the cones, their clocks, the edits and the estimate
$(ECO_PATCH_DIR)/metal_edits.tcl: $(ECO_PATCH_DIR)/cones.json $(ECO_PATCH_DIR)/slack.txt \
  $(call stamps,scripts/spare_map.py tools/map_spares.sh)
	rm -f $@
	SLOW_CELL_LIBS="$(SLOW_CELL_LIBS)" python3 scripts/spare_map.py map --cones $(ECO_PATCH_DIR)/cones.json \
	  --routed $(ECO_PATCH_DIR)/routed.v --def $(ECO_BASE_DIR)/final.def --liberty $(ECO_LIBERTY) \
	  --mapper tools/map_spares.sh --slack $(ECO_PATCH_DIR)/slack.txt --prefix $(ECO_PREFIX) \
	  --work $(ECO_PATCH_DIR) > $(ECO_PATCH_DIR)/spare_map.log 2>&1 \
	  || { tail -n 30 $(ECO_PATCH_DIR)/spare_map.log; exit 1; }
	test -s $@

eco-patch: $(ECO_PATCH_DIR)/metal_edits.tcl
	cat $(ECO_PATCH_DIR)/estimate.txt $(ECO_PATCH_DIR)/metal_estimate.txt

# Metal-only stage on the routed database
# The edits reconnect spares and register inputs and destroy the wires of the nets whose pins
# changed. A routing session of its own routes those nets with every other net held as special
# wiring, and their wires are spliced into the edited DEF. No cell is added, moved or resized.
ECO_ROUTE_LAYERS ?= M2-M7

$(ECO_FLOW_DIR)/patched.def: $(ECO_BASE_DIR)/final.odb $(ECO_PATCH_DIR)/metal_edits.tcl \
  $(call stamps,flow/metal_eco.tcl $(FLOW_SETTINGS))
	mkdir -p $(ECO_FLOW_DIR)/logs
	RUN_DIR=$(ECO_FLOW_DIR) START_DB=$(ECO_BASE_DIR)/final.odb METAL_EDITS=$(ECO_PATCH_DIR)/metal_edits.tcl \
	  SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) $(PNR_OPTIONS) flow/metal_eco.tcl > $(ECO_FLOW_DIR)/logs/metal_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW_DIR)/logs/metal_eco.log; exit 1; }
	grep '^metal:' $(ECO_FLOW_DIR)/logs/metal_eco.log | tail -n 3

$(ECO_FLOW_DIR)/metal_route_scratch.def: $(ECO_FLOW_DIR)/patched.def $(call stamps,flow/metal_route.tcl $(FLOW_SETTINGS))
	RUN_DIR=$(ECO_FLOW_DIR) PATCHED_DEF=$(ECO_FLOW_DIR)/patched.def ROUTE_NETS=$(ECO_FLOW_DIR)/route_nets.txt \
	  ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) $(PNR_OPTIONS) flow/metal_route.tcl > $(ECO_FLOW_DIR)/logs/metal_route.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW_DIR)/logs/metal_route.log; exit 1; }
	test -s $@

$(ECO_FLOW_DIR)/final.def: $(ECO_FLOW_DIR)/metal_route_scratch.def $(call stamps,scripts/def_splice.py)
	python3 scripts/def_splice.py $(ECO_FLOW_DIR)/patched.def $< $(ECO_FLOW_DIR)/route_nets.txt \
	  -o $@.part --layers $(ECO_ROUTE_LAYERS) > $(ECO_FLOW_DIR)/logs/def_splice.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW_DIR)/logs/def_splice.log; exit 1; }
	mv $@.part $@
	tail -n 16 $(ECO_FLOW_DIR)/logs/def_splice.log

$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/final.def $(call stamps,flow/metal_final.tcl flow/figures.tcl)
	RUN_DIR=$(ECO_FLOW_DIR) SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) $(PNR_OPTIONS) flow/metal_final.tcl > $(ECO_FLOW_DIR)/logs/metal_final.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW_DIR)/logs/metal_final.log; exit 1; }
	@echo "flow: metal-only ECO done"

# GDS, views and picture of a final layout
# The release layout's recipes, for run folder $(1) synthesized into netlist $(2). Shell variables
# carry four dollars, because the text is expanded once by call and again in the recipe.
define final_outputs
$(1)/final.gds: $(1)/final.odb $(call stamps,flow/stream_gds.py)
	RUN_DIR=$(1) FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/stream_gds.py > $(1)/logs/stream_gds.log 2>&1 \
	  || { tail -n 20 $(1)/logs/stream_gds.log; exit 1; }
	@echo "flow: GDS written"

$(1)/views/$(DESIGN)_slow.lib: $(1)/final.odb $(call stamps,flow/views.tcl flow/timing_model.tcl flow/final_timing.tcl)
	RUN_DIR=$(1) NETLIST=$(2) SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) $(PNR_OPTIONS) flow/views.tcl > $(1)/logs/views.log 2>&1 || { tail -n 20 $(1)/logs/views.log; exit 1; }
	for sdc in $(DESIGN)_func $(DESIGN)_shift; do \
	  RUN_DIR=$(1) NETLIST=$(2) SDC_FILE=constraints/$$$$sdc.sdc THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    CONSTRAINTS_ONLY=1 $(PNR) $(PNR_OPTIONS) flow/views.tcl \
	    > $(1)/logs/views_$$$$sdc.log 2>&1 || { tail -n 20 $(1)/logs/views_$$$$sdc.log; exit 1; }; \
	done
	for corner in $(MODEL_CORNERS); do \
	  RUN_DIR=$(1) NETLIST=$(2) SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    MODEL_CORNER=$$$$corner $(PNR) $(PNR_OPTIONS) flow/timing_model.tcl > $(1)/logs/timing_model_$$$$corner.log 2>&1 \
	    || { tail -n 20 $(1)/logs/timing_model_$$$$corner.log; exit 1; }; \
	done
	sed -i '0,/^VERSION /{/^#/d}' $(1)/views/$(DESIGN).lef
	sed -i '0,/^library *(/{/^\/\*.*\*\/$$$$/d}' $(MODEL_CORNERS:%=$(1)/views/$(DESIGN)_%.lib)
	for sdc in $(GRADE_SDCS); do \
	  RUN_DIR=$(1) NETLIST=$(2) SDC_FILE=constraints/$$$$sdc.sdc THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR) $(PNR_OPTIONS) flow/final_timing.tcl > $(1)/logs/final_timing_$$$$sdc.log 2>&1 \
	    || { tail -n 20 $(1)/logs/final_timing_$$$$sdc.log; exit 1; }; \
	done
	@echo "flow: views written"

$(1)/final.png: $(1)/final.odb $(call stamps,flow/picture.tcl)
	RUN_DIR=$(1) PICTURE_DEF=$(1)/final.def PICTURE_FILE=$(1)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(1)/logs/final_picture.log 2>&1
endef

$(eval $(call final_outputs,$(ECO_FLOW_DIR),$(ECO_SYNTH_DIR)/$(DESIGN).v))

eco: $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/views/$(DESIGN)_slow.lib

# Draw the used spares and the new wires
$(ECO_FLOW_DIR)/metal_eco.png: $(ECO_FLOW_DIR)/final.odb $(call stamps,flow/metal_picture.tcl)
	RUN_DIR=$(ECO_FLOW_DIR) USED_SPARES=$(ECO_PATCH_DIR)/used_spares.txt ROUTE_NETS=$(ECO_FLOW_DIR)/route_nets.txt \
	  PICTURE_FILE=$@ THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit flow/metal_picture.tcl > $(ECO_FLOW_DIR)/logs/metal_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW_DIR)/logs/metal_picture.log; exit 1; }

eco-picture: $(ECO_FLOW_DIR)/final.png $(ECO_FLOW_DIR)/metal_eco.png

# Sign-off's function checks on the patched copy
# Both grades run the same patched RTL and testbench at the same bench period, so the 1.3 GHz
# grade repeats only the checks that read its own configuration.
eco-function: $(ECO_SOURCE_DIR)/patches.txt
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/$(DESIGN)_t_$(ECO_TAG)_function
	signoff run $(ECO_CONFIG_1300) --only lock,design,bench -j $(THREADS) --out build/signoff/$(DESIGN)_t_1300_$(ECO_TAG)_function

# The project's own checks on the ECO's layout
# The same checks as own-checks. Placement is the base layout's, so the floorplan check reads its
# DEF, and the simulations that need the testbench or the RTL take the patched copy. The spare
# check knows which spares the ECO used.
eco-own-checks: $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/views/$(DESIGN)_slow.lib $(ECO_SOURCE_DIR)/patches.txt
	@mkdir -p $(ECO_CHECKS_DIR)
	@passed=0; failed=0; \
	run() { name=$$1; shift; echo "own checks ECO: $$name"; \
	  if "$$@" > $(ECO_CHECKS_DIR)/$$name.log 2>&1; then passed=$$((passed + 1)); tail -n 3 $(ECO_CHECKS_DIR)/$$name.log; \
	  else failed=$$((failed + 1)); echo "own checks ECO: $$name FAILED"; tail -n 12 $(ECO_CHECKS_DIR)/$$name.log; fi; }; \
	run netlist env LAYOUT_DEF=$(ECO_FLOW_DIR)/final.def NETLIST_OUT=$(ECO_CHECKS_DIR)/final.v FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads $(THREADS) scripts/write_netlist.tcl; \
	run spares python3 scripts/check_spares.py $(ECO_CHECKS_DIR)/final.v $(ECO_FLOW_DIR)/final.def \
	  --used $(ECO_PATCH_DIR)/used_spares.txt; \
	run scan_shift python3 scripts/scan_shift.py $(ECO_CHECKS_DIR)/final.v --simulator $(SIMULATE) --work $(ECO_CHECKS_DIR)/scan; \
	run four_state python3 scripts/four_state.py --netlist $(ECO_CHECKS_DIR)/final.v --design $(ECO_DESIGN) \
	  --simulator $(SIMULATE) --work $(ECO_CHECKS_DIR)/four_state; \
	run floorplan python3 scripts/check_floorplan.py $(ECO_BASE_DIR)/place.def; \
	run layout env FLOW_HOME=$(FLOW_HOME) python3 scripts/check_layout.py $(ECO_FLOW_DIR)/final.def --routed; \
	run abstract python3 scripts/check_abstract.py $(ECO_FLOW_DIR)/views/$(DESIGN).lef $(ECO_FLOW_DIR)/final.def \
	  --reference $(ECO_PIN_REFERENCE); \
	run feed_points python3 scripts/feed_points.py $(ECO_FLOW_DIR)/final.def --check $(ECO_LAYOUT_CONFIG); \
	run clock_tree env LAYOUT_DEF=$(ECO_FLOW_DIR)/final.def SPEF_FILE=$(ECO_FLOW_DIR)/final.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads $(THREADS) scripts/clock_tree.tcl; \
	run power_shares env FLOW_HOME=$(FLOW_HOME) python3 scripts/power_shares.py $(ECO_FLOW_DIR)/final.def \
	  --spef $(ECO_FLOW_DIR)/final.spef --source $(ECO_SOURCE_DIR) --grade 1.2 --grade 1.3 \
	  --simulator $(SIMULATE) --work $(ECO_CHECKS_DIR)/power --threads $(THREADS); \
	echo "own checks ECO: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off of the ECO in both grades and its own checks
eco-signoff: eco eco-picture
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	signoff run $(ECO_CONFIG_1300) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Power report of the ECO's layout, both grades on one netlist
$(ECO_POWER_REPORTS) &: $(ECO_FLOW_DIR)/final.odb $(ECO_SOURCE_DIR)/patches.txt $(call stamps,scripts/power_shares.py \
  scripts/power.tcl scripts/cell_models.py scripts/write_netlist.tcl)
	mkdir -p $(ECO_CHECKS_DIR)
	env FLOW_HOME=$(FLOW_HOME) python3 scripts/power_shares.py $(ECO_FLOW_DIR)/final.def --spef $(ECO_FLOW_DIR)/final.spef \
	  --source $(ECO_SOURCE_DIR) --grade 1.2 --grade 1.3 --simulator $(SIMULATE) --work $(ECO_CHECKS_DIR)/power \
	  --threads $(THREADS) | tee $(ECO_CHECKS_DIR)/power_shares.log

# Copy the ECO's abstract and timing models over the committed ones of its release
ECO_RELEASE_VIEW = views/$(DESIGN)_$(subst .,_,$(ECO_RELEASE))

update-views-eco: $(ECO_FLOW_DIR)/views/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(ECO_FLOW_DIR)/views/$(DESIGN).lef $(ECO_FLOW_DIR)/final.def --reference $(ECO_PIN_REFERENCE)
	cp $(ECO_FLOW_DIR)/views/$(DESIGN).lef $(ECO_RELEASE_VIEW).lef
	for corner in $(MODEL_CORNERS); do cp $(ECO_FLOW_DIR)/views/$(DESIGN)_$$corner.lib $(ECO_RELEASE_VIEW)_$$corner.lib || exit 1; done

# Revision change on the routed layout
# The metal-only stage moves the load of every revision bit that changes from its tie to the
# twin beside it, in a folder of its own, and the revision check reads the new byte from the
# result. The release layout stays as it is.
REVISION_ID ?= 0x07
REVISION_DIR := build/revision

.PHONY: revision-trial
revision-trial: $(ECO_BASE_DIR)/final.odb $(call stamps,scripts/revision_edits.py flow/metal_eco.tcl flow/metal_route.tcl)
	rm -rf $(REVISION_DIR) && mkdir -p $(REVISION_DIR)/logs
	LAYOUT_DEF=$(ECO_BASE_DIR)/final.def NETLIST_OUT=$(REVISION_DIR)/routed.v FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads $(THREADS) scripts/write_netlist.tcl > $(REVISION_DIR)/logs/routed.log 2>&1 \
	  || { tail -n 20 $(REVISION_DIR)/logs/routed.log; exit 1; }
	python3 scripts/revision_edits.py $(REVISION_DIR)/routed.v --revision $(REVISION_ID) --out $(REVISION_DIR)/metal_edits.tcl
	RUN_DIR=$(REVISION_DIR) START_DB=$(ECO_BASE_DIR)/final.odb METAL_EDITS=$(REVISION_DIR)/metal_edits.tcl \
	  SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) $(PNR_OPTIONS) flow/metal_eco.tcl > $(REVISION_DIR)/logs/metal_eco.log 2>&1 \
	  || { tail -n 30 $(REVISION_DIR)/logs/metal_eco.log; exit 1; }
	RUN_DIR=$(REVISION_DIR) PATCHED_DEF=$(REVISION_DIR)/patched.def ROUTE_NETS=$(REVISION_DIR)/route_nets.txt \
	  ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) SDC_FILE=$(LAYOUT_SDC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) $(PNR_OPTIONS) flow/metal_route.tcl > $(REVISION_DIR)/logs/metal_route.log 2>&1 \
	  || { tail -n 30 $(REVISION_DIR)/logs/metal_route.log; exit 1; }
	python3 scripts/def_splice.py $(REVISION_DIR)/patched.def $(REVISION_DIR)/metal_route_scratch.def \
	  $(REVISION_DIR)/route_nets.txt -o $(REVISION_DIR)/final.def --layers $(ECO_ROUTE_LAYERS) \
	  > $(REVISION_DIR)/logs/def_splice.log 2>&1 || { tail -n 30 $(REVISION_DIR)/logs/def_splice.log; exit 1; }
	tail -n 8 $(REVISION_DIR)/logs/def_splice.log
	LAYOUT_DEF=$(REVISION_DIR)/final.def NETLIST_OUT=$(REVISION_DIR)/final.v FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit -threads $(THREADS) scripts/write_netlist.tcl > $(REVISION_DIR)/logs/final.log 2>&1 \
	  || { tail -n 20 $(REVISION_DIR)/logs/final.log; exit 1; }
	python3 scripts/check_revision.py $(REVISION_DIR)/final.v $(REVISION_DIR)/final.def --revision $(REVISION_ID)
