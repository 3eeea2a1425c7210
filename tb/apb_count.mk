# APB access count in sign-off's netlist runs

# Every locked test is run as sign-off's gate-level simulation runs it, from sign-off's own
# Verilator command, sources and flattened final netlist, with one module more bound into the
# block that counts the transfers completed at its APB pins. The count is held to the accesses
# that the case program issues and to the bench's own count. APB_COUNT_SIGNOFF must hold a
# finished sign-off run of both grades on APB_COUNT_NETLIST.
APB_COUNT_DIR := build/apb_count
APB_COUNT_SIGNOFF ?= build/signoff
APB_COUNT_NETLIST ?= $(CHECKS_DIR)/final.v
APB_COUNT_CONFIGS := $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_1300)
APB_COUNT_JOBS ?= 2

.PHONY: apb-access-count apb-access-count-test

apb-access-count:
	@mkdir -p $(APB_COUNT_DIR)
	@python3 scripts/apb_access_count.py $(addprefix --config ,$(APB_COUNT_CONFIGS)) --tests "$(BENCH_TESTS)" \
	  --netlist $(APB_COUNT_NETLIST) --signoff-dir $(APB_COUNT_SIGNOFF) --work $(APB_COUNT_DIR) \
	  --lanes $(LANES) --jobs $(APB_COUNT_JOBS) 2>&1 | tee $(APB_COUNT_DIR)/summary.log

# The count seen failing on a run with one access taken out of a case and on a log without a count
apb-access-count-test:
	@APB_COUNT_SIGNOFF=$(APB_COUNT_SIGNOFF) APB_COUNT_NETLIST=$(APB_COUNT_NETLIST) APB_COUNT_CONFIG=$(SIGNOFF_CONFIG) \
	  APB_COUNT_DIR=$(APB_COUNT_DIR) LANES=$(LANES) scripts/apb_access_count_test.sh
