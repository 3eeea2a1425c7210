# Four-state reset run of the row

# The top's final netlist runs with the block's final netlist in every slot, as in the scan flush,
# and the row's RTL runs beside it. The top's netlist is written from its final DEF unless
# QUAD_FOUR_STATE_TOP names a netlist. Neither layout is ever rebuilt here.
QUAD_FOUR_STATE_DIR := build/quad_four_state
QUAD_FOUR_STATE_THREADS ?= 3
QUAD_FOUR_STATE_TOP ?= $(or $(QUAD_FLOW_DIR),build/flow/quad)/final.def
QUAD_FOUR_STATE_SLOT_LEF ?= $(or $(QUAD_SLOT_LEF),views/regnitz_rrg_2_1.lef)
QUAD_FOUR_STATE_BLOCK := $(QUAD_FOUR_STATE_DIR)/block_final.v
QUAD_FOUR_STATE_OPTIONS = --slot-lef $(QUAD_FOUR_STATE_SLOT_LEF) --simulator $(SIMULATE) --threads $(QUAD_FOUR_STATE_THREADS)

.PHONY: quad-four-state quad-four-state-test

$(QUAD_FOUR_STATE_BLOCK): $(FLOW_DIR)/final.def scripts/write_netlist.tcl
	mkdir -p $(QUAD_FOUR_STATE_DIR)
	env LAYOUT_DEF=$(FLOW_DIR)/final.def NETLIST_OUT=$@ FLOW_HOME=$(FLOW_HOME) THREADS=$(QUAD_FOUR_STATE_THREADS) \
	  openroad -no_splash -exit -threads $(QUAD_FOUR_STATE_THREADS) scripts/write_netlist.tcl \
	  > $(QUAD_FOUR_STATE_DIR)/block_netlist.log 2>&1 || { tail -n 10 $(QUAD_FOUR_STATE_DIR)/block_netlist.log; exit 1; }
	@grep '^write_netlist:' $(QUAD_FOUR_STATE_DIR)/block_netlist.log

quad-four-state: $(QUAD_FOUR_STATE_BLOCK)
	python3 scripts/quad_four_state.py $(QUAD_FOUR_STATE_TOP) $(QUAD_FOUR_STATE_BLOCK) $(QUAD_FOUR_STATE_OPTIONS) \
	  --work $(QUAD_FOUR_STATE_DIR)/check

# Take the reset off one control flop of a symbol slice in a copy of the top's netlist
quad-four-state-test: $(QUAD_FOUR_STATE_BLOCK)
	SIMULATE=$(SIMULATE) SLOT_LEF=$(QUAD_FOUR_STATE_SLOT_LEF) THREADS=$(QUAD_FOUR_STATE_THREADS) \
	  scripts/quad_four_state_test.sh $(QUAD_FOUR_STATE_TOP) $(QUAD_FOUR_STATE_BLOCK) $(QUAD_FOUR_STATE_DIR)/test
