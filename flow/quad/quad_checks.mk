# Quad top checks

QUAD_FLOW_DIR ?= build/flow/quad
QUAD_SLOT_LEF ?= views/regnitz_rrg_2_4.lef
QUAD_FLOORPLAN_DIR := build/quad_floorplan

# Floorplan check of the top against the plan
# It reads the layout as it stands and never rebuilds it. FLOORPLAN_STAGE=place checks the placed
# DEF, where the wire item is skipped with a line that says so.
FLOORPLAN_STAGE ?= final
QUAD_FLOORPLAN_ROUTED = $(if $(filter place,$(FLOORPLAN_STAGE)),,--routed)

.PHONY: quad-floorplan-check quad-floorplan-test

quad-floorplan-check:
	SLOT_LEF=$(QUAD_SLOT_LEF) FLOW_HOME=$(FLOW_HOME) python3 scripts/check_quad_floorplan.py \
	  $(QUAD_FLOW_DIR)/$(FLOORPLAN_STAGE).def $(QUAD_FLOORPLAN_ROUTED)

# Test of the check on a copy of the routed DEF and on bad copies of it
quad-floorplan-test:
	SLOT_LEF=$(QUAD_SLOT_LEF) FLOW_HOME=$(FLOW_HOME) scripts/check_quad_floorplan_test.sh \
	  $(QUAD_FLOW_DIR)/final.def $(QUAD_FLOORPLAN_DIR)
