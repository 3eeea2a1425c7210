# Per-SRAM timing table

# Each grade is timed in two sessions, SS for setup and FF for hold, one corner loaded in each,
# on a flow folder's final database and parasitics. The sessions run one after the other.
SRAM_TABLE_FLOW ?= $(FLOW_DIR)
SRAM_TABLE_NAME ?= $(notdir $(SRAM_TABLE_FLOW))
SRAM_TABLE_DIR = build/sram_table/$(SRAM_TABLE_NAME)
SRAM_TABLE_GRADES := $(DESIGN)_1300_func $(DESIGN)_func
SRAM_TABLE_SRAMS := u_symbol_intake.u_constellation.u_macro \
  u_symbol_ring.g_memory[0].u_sram.u_macro u_symbol_ring.g_memory[1].u_sram.u_macro \
  u_symbol_ring.g_memory[2].u_sram.u_macro u_symbol_ring.g_memory[3].u_sram.u_macro \
  u_tap_memory.u_macro \
  u_correlator.g_memory[0].u_memory.u_macro u_correlator.g_memory[1].u_memory.u_macro \
  u_correlator.g_memory[2].u_memory.u_macro u_correlator.g_memory[3].u_memory.u_macro

SRAM_TABLE_ENV = RUN_DIR=$(SRAM_TABLE_FLOW) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
  SRAM_TABLE_SRAMS="$(SRAM_TABLE_SRAMS)"

# One session: grade, corner
# The first session also writes the netlist that the hold cells are classed on.
define sram_table_session
log=$(SRAM_TABLE_DIR)/logs/$(1)_$(2).log; \
$(SRAM_TABLE_ENV) SDC_FILE=constraints/$(1).sdc SRAM_TABLE_CORNER=$(2) \
  SRAM_TABLE_NETLIST=$(if $(filter $(firstword $(SRAM_TABLE_GRADES))_slow,$(1)_$(2)),$(SRAM_TABLE_DIR)/final.v) \
  SRAM_TABLE_REPORT=$(SRAM_TABLE_DIR)/reports/$(1)_$(2).txt \
  $(PNR) $(PNR_OPTIONS) flow/sram_table.tcl > $$log 2>&1 \
  || { grep -h 'sram_table: FAIL' $$log || tail -n 20 $$log; echo "sram-table: $(1) $(2) failed, log in $$log"; exit 1; }; \
grep -h '^sram_table: .*worst' $$log
endef

.PHONY: sram-table sram-table-test

sram-table:
	@test -n "$(strip $(SRAM_TABLE_NAME))" || { echo "sram-table: SRAM_TABLE_NAME is empty"; exit 1; }
	@rm -rf $(SRAM_TABLE_DIR) && mkdir -p $(SRAM_TABLE_DIR)/logs $(SRAM_TABLE_DIR)/reports
	@echo "sram-table: $(SRAM_TABLE_FLOW) into $(SRAM_TABLE_DIR)"
	@$(foreach grade,$(SRAM_TABLE_GRADES),$(foreach corner,slow fast,$(call sram_table_session,$(grade),$(corner));))
	@python3 scripts/sram_table.py --out $(SRAM_TABLE_DIR) --netlist $(SRAM_TABLE_DIR)/final.v \
	  --flow $(SRAM_TABLE_FLOW) $(foreach sram,$(SRAM_TABLE_SRAMS),--sram '$(sram)') \
	  $(foreach grade,$(SRAM_TABLE_GRADES),--grade $(grade) $(SRAM_TABLE_DIR)/reports/$(grade)_slow.txt \
	    $(SRAM_TABLE_DIR)/reports/$(grade)_fast.txt)

# The table seen failing on bad inputs
# The test spoils copies of a good run's reports, and times a copy of the final database from
# which one SRAM was removed.
SRAM_TABLE_TEST_DIR ?= $(SRAM_TABLE_DIR)_test
SRAM_TABLE_DROP ?= u_tap_memory.u_macro

.PHONY: sram-table-copy

sram-table-copy:
	@mkdir -p $(SRAM_TABLE_TEST_DIR)/flow
	$(SRAM_TABLE_ENV) SRAM_TABLE_DROP=$(SRAM_TABLE_DROP) SRAM_TABLE_COPY=$(SRAM_TABLE_TEST_DIR)/flow/final.odb \
	  $(PNR) $(PNR_OPTIONS) flow/sram_table.tcl > $(SRAM_TABLE_TEST_DIR)/copy_session.log 2>&1 \
	  || { tail -n 20 $(SRAM_TABLE_TEST_DIR)/copy_session.log; exit 1; }
	ln -sf $(abspath $(SRAM_TABLE_FLOW))/final.spef $(SRAM_TABLE_TEST_DIR)/flow/final.spef

sram-table-test:
	SRAM_TABLE_MAKE="$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(THREADS)" \
	  bash scripts/sram_table_test.sh $(SRAM_TABLE_DIR) $(SRAM_TABLE_TEST_DIR) $(SRAM_TABLE_FLOW)
