# Quad top layout

# Each stage reads the database of the one before and writes its own with a DEF beside it, and
# redoes on the content of its scripts and settings. The top is built against the 1.3 GHz grade.
QUAD_FLOW_DIR ?= build/flow/quad

# Content stamps of the top's own, kept in its flow folder
$(QUAD_FLOW_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sum=$$(md5sum $* | cut -d' ' -f1); [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

quad_stamps = $(addprefix $(QUAD_FLOW_DIR)/stamps/,$(addsuffix .sum,$(1)))
QUAD_LAYOUT_SDC := constraints/regnitz_rrg_quad_1300_func.sdc
QUAD_SETTINGS := flow/quad/settings.tcl flow/quad/floorplan_quad.tcl flow/figures.tcl flow/quad/slot_insertion.tcl

# The slot's views
# The top reads the block's 2.4 abstract, whose M9 supply straps are open so that the bump pads
# reach them, and the 2.4 timing models, which hold the scan arcs.
QUAD_SLOT_LEF ?= views/regnitz_rrg_2_4.lef
QUAD_SLOT_MODELS ?= views/regnitz_rrg_2_4
QUAD_BLOCK_GDS ?= build/flow/lanes8/final.gds

QUAD_LAYOUT_ENV = RUN_DIR=$(QUAD_FLOW_DIR) NETLIST=$(QUAD_SYNTH_DIR)/regnitz_rrg_quad.v SDC_FILE=$(QUAD_LAYOUT_SDC) \
  THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) SLOT_LEF=$(QUAD_SLOT_LEF) SLOT_LIB_SLOW=$(QUAD_SLOT_MODELS)_slow.lib \
  SLOT_LIB_FAST=$(QUAD_SLOT_MODELS)_fast.lib SLOT_LIB_TYPICAL=$(QUAD_SLOT_MODELS)_typical.lib

.PHONY: quad-synth quad-place quad-route quad-gds quad-picture quad-clocks

quad-synth: $(QUAD_SYNTH_DIR)/regnitz_rrg_quad.v
	cat $(QUAD_SYNTH_DIR)/summary.txt

define quad_stage
$(QUAD_FLOW_DIR)/$(2).odb: $(3) $(call quad_stamps,flow/quad/$(1).tcl $(QUAD_SETTINGS) $(4))
	mkdir -p $(QUAD_FLOW_DIR)/logs $(QUAD_FLOW_DIR)/reports
	$(QUAD_LAYOUT_ENV) $(PNR) $(PNR_OPTIONS) flow/quad/$(1).tcl > $(QUAD_FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(QUAD_FLOW_DIR)/logs/$(1).log; exit 1; }
	@echo "quad flow: $(1) done"
endef

$(eval $(call quad_stage,floorplan,floorplan,$(QUAD_SYNTH_DIR)/regnitz_rrg_quad.v $(QUAD_SLOT_LEF) \
  $(QUAD_SLOT_MODELS)_slow.lib,$(wildcard constraints/regnitz_rrg_quad*.sdc)))
$(eval $(call quad_stage,pdn,pdn,$(QUAD_FLOW_DIR)/floorplan.odb,flow/quad/power_grid.tcl flow/quad/bump_pads.tcl))
$(eval $(call quad_stage,scan_insert,scan_insert,$(QUAD_FLOW_DIR)/pdn.odb,))
$(eval $(call quad_stage,place,global_place,$(QUAD_FLOW_DIR)/scan_insert.odb,))
$(eval $(call quad_stage,scan_stitch,scan_stitch,$(QUAD_FLOW_DIR)/global_place.odb,))
$(eval $(call quad_stage,place_repair,place,$(QUAD_FLOW_DIR)/scan_stitch.odb,))
$(eval $(call quad_stage,cts,cts,$(QUAD_FLOW_DIR)/place.odb $(QUAD_SLOT_MODELS)_fast.lib,flow/quad/clock_report.tcl))
$(eval $(call quad_stage,route,route,$(QUAD_FLOW_DIR)/cts.odb,))
$(eval $(call quad_stage,final,final,$(QUAD_FLOW_DIR)/route.odb,))

quad-place: $(QUAD_FLOW_DIR)/place.odb
	@grep -h '^scan:' $(QUAD_FLOW_DIR)/logs/scan_insert.log $(QUAD_FLOW_DIR)/logs/scan_stitch.log | grep -v ' takes '
	@grep -h '^figures:' $(QUAD_FLOW_DIR)/logs/place_repair.log

quad-route: $(QUAD_FLOW_DIR)/final.odb
	@grep -h '^figures:' $(QUAD_FLOW_DIR)/logs/cts.log $(QUAD_FLOW_DIR)/logs/route.log $(QUAD_FLOW_DIR)/logs/final.log

# Print the clock insertion at the slots' clock pins and the interface registers
quad-clocks: $(QUAD_FLOW_DIR)/cts.odb
	$(QUAD_LAYOUT_ENV) CLOCK_STAGE=$(if $(wildcard $(QUAD_FLOW_DIR)/final.odb),final,cts) $(PNR) $(PNR_OPTIONS) \
	  flow/quad/clock_report.tcl | grep '^clocks:'

# GDS with the block's layout merged in, which holds its SRAMs as black boxes
# The block's GDS is read as the block's flow left it and is no prerequisite here, so that no
# quad target ever rebuilds the block.
$(QUAD_FLOW_DIR)/final.gds: $(QUAD_FLOW_DIR)/final.odb $(call quad_stamps,flow/quad/stream_gds.py)
	@[ -f $(QUAD_BLOCK_GDS) ] || { echo "quad flow: no block GDS $(QUAD_BLOCK_GDS); build it with make gds"; exit 1; }
	RUN_DIR=$(QUAD_FLOW_DIR) FLOW_HOME=$(FLOW_HOME) BLOCK_GDS=$(QUAD_BLOCK_GDS) SLOT_LEF=$(QUAD_SLOT_LEF) \
	  klayout -zz -r flow/quad/stream_gds.py > $(QUAD_FLOW_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -n 20 $(QUAD_FLOW_DIR)/logs/stream_gds.log; exit 1; }
	@echo "quad flow: GDS written"

quad-gds: $(QUAD_FLOW_DIR)/final.gds

# Picture of the latest layout
QUAD_PICTURE_STAGE = $(if $(wildcard $(QUAD_FLOW_DIR)/final.def),final,place)

quad-picture: $(QUAD_FLOW_DIR)/place.odb
	RUN_DIR=$(QUAD_FLOW_DIR) SLOT_LEF=$(QUAD_SLOT_LEF) PICTURE_DEF=$(QUAD_FLOW_DIR)/$(QUAD_PICTURE_STAGE).def \
	  PICTURE_FILE=$(QUAD_FLOW_DIR)/$(QUAD_PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit flow/quad/picture.tcl > $(QUAD_FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(QUAD_FLOW_DIR)/logs/picture.log; exit 1; }
	@echo "quad flow: $(QUAD_FLOW_DIR)/$(QUAD_PICTURE_STAGE).png"

# Print setup and hold of each stage in both grades and both modes, at SS and FF
QUAD_TIMING_STAGES := place cts final
QUAD_TIMING_SDCS := regnitz_rrg_quad_1300_func regnitz_rrg_quad_func regnitz_rrg_quad_shift

.PHONY: quad-timing
quad-timing: $(QUAD_FLOW_DIR)/final.odb
	@for stage in $(QUAD_TIMING_STAGES); do \
	  for sdc in $(QUAD_TIMING_SDCS); do \
	    $(QUAD_LAYOUT_ENV) TIMING_STAGE=$$stage SDC_FILE=constraints/$$sdc.sdc $(PNR) $(PNR_OPTIONS) flow/quad/stage_timing.tcl \
	      > $(QUAD_FLOW_DIR)/logs/timing_$${stage}_$$sdc.log 2>&1 || { tail -n 20 $(QUAD_FLOW_DIR)/logs/timing_$${stage}_$$sdc.log; exit 1; }; \
	    grep '^timing:' $(QUAD_FLOW_DIR)/logs/timing_$${stage}_$$sdc.log; \
	  done; \
	done

# What CI runs of the top: the flow through placement and the proof of its netlist once the chains
# are stitched, from the copy in which the chains join the slots as in the RTL
.PHONY: quad-ci
quad-ci: $(QUAD_FLOW_DIR)/place.odb
	$(MAKE) --no-print-directory quad-floorplan-check FLOORPLAN_STAGE=place
	$(MAKE) --no-print-directory equivalence-quad QUAD_NETLIST=$(QUAD_FLOW_DIR)/scan_stitch_proof.v
