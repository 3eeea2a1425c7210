# Scan shift through the row

# The check reads the final netlists of both levels. The block's is written from its final DEF
# as the block's own checks write theirs, and the top's from its final DEF unless
# QUAD_SCAN_TOP names a netlist.
QUAD_SCAN_DIR := build/quad_scan
QUAD_SCAN_THREADS ?= 2
QUAD_SCAN_TOP ?= $(or $(QUAD_FLOW_DIR),build/flow/quad)/final.def
QUAD_SCAN_SLOT_LEF ?= $(QUAD_SLOT_LEF)
QUAD_SCAN_BLOCK := $(QUAD_SCAN_DIR)/block_final.v
QUAD_SCAN_OPTIONS = --slot-lef $(QUAD_SCAN_SLOT_LEF) --simulator $(SIMULATE) --threads $(QUAD_SCAN_THREADS)

.PHONY: quad-scan-shift quad-scan-shift-test

$(QUAD_SCAN_BLOCK): $(FLOW_DIR)/final.def scripts/write_netlist.tcl
	mkdir -p $(QUAD_SCAN_DIR)
	env LAYOUT_DEF=$(FLOW_DIR)/final.def NETLIST_OUT=$@ FLOW_HOME=$(FLOW_HOME) THREADS=$(QUAD_SCAN_THREADS) \
	  openroad -no_splash -exit -threads $(QUAD_SCAN_THREADS) scripts/write_netlist.tcl > $(QUAD_SCAN_DIR)/block_netlist.log 2>&1 \
	  || { tail -n 10 $(QUAD_SCAN_DIR)/block_netlist.log; exit 1; }
	@grep '^write_netlist:' $(QUAD_SCAN_DIR)/block_netlist.log

quad-scan-shift: $(QUAD_SCAN_BLOCK)
	python3 scripts/quad_scan_shift.py $(QUAD_SCAN_TOP) $(QUAD_SCAN_BLOCK) $(QUAD_SCAN_OPTIONS) --work $(QUAD_SCAN_DIR)/check

# Break chain 5 between u_slot1 and u_slot2, and among the top's scan flops, in copies of the top's netlist
quad-scan-shift-test: $(QUAD_SCAN_BLOCK)
	SIMULATE=$(SIMULATE) SLOT_LEF=$(QUAD_SCAN_SLOT_LEF) THREADS=$(QUAD_SCAN_THREADS) \
	  scripts/quad_scan_shift_test.sh $(QUAD_SCAN_TOP) $(QUAD_SCAN_BLOCK) $(QUAD_SCAN_DIR)/test
