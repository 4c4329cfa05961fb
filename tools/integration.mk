# Figures for chip integration, from the final layout and its sign-off run:
# the scan chain file, clock insertion delay and skew, current per bump and
# power by supply. Run after make gds and make signoff; each target writes
# afresh and fails when its file is not written.

INTEGRATION_DIR := $(BUILD)/integration
INTEGRATION_SIGNOFF := $(BUILD)/signoff/mcg

.PHONY: integration scan-chain-file clock-report bump-currents power-by-supply

integration: scan-chain-file clock-report bump-currents power-by-supply

# In a laypnr session of its own on 6_final.odb
scan-chain-file:
	@mkdir -p $(INTEGRATION_DIR) $(VIEWS_DIR) && rm -f $(VIEWS_DIR)/mcg_scan_chains.csv
	MCG_ODB=$(FLOW_RESULTS)/6_final.odb MCG_VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	  $(LAYPNR) -exit -no_init flow/scan_chain_file.tcl > $(INTEGRATION_DIR)/scan_chain_file.log 2>&1
	@test -s $(VIEWS_DIR)/mcg_scan_chains.csv && tail -1 $(INTEGRATION_DIR)/scan_chain_file.log

# Each corner in a session of its own, from constraints without the driving
# cells, which name the slow library
clock-report:
	@mkdir -p $(INTEGRATION_DIR) && rm -f $(INTEGRATION_DIR)/clock_*.csv
	grep -v set_driving_cell $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_clock.sdc
	for corner in slow fast; do \
	  $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_$$corner \
	    CORNERS=$$corner MCG_CLOCK_REPORT=$(abspath $(INTEGRATION_DIR))/clock_$$corner.csv \
	    > $(INTEGRATION_DIR)/clock_$$corner.log 2>&1 && \
	  test -s $(INTEGRATION_DIR)/clock_$$corner.csv || exit 1; \
	done
	@cat $(INTEGRATION_DIR)/clock_slow.csv $(INTEGRATION_DIR)/clock_fast.csv

# From sign-off's static drop results, which are at the workload's power
bump-currents:
	@mkdir -p $(INTEGRATION_DIR) && rm -f $(INTEGRATION_DIR)/bump_currents.csv
	python3 flow/bump_currents.py --ir $(INTEGRATION_SIGNOFF)/ir --out $(INTEGRATION_DIR)/bump_currents.csv

# At the typical corner, as sign-off's power check, with sign-off's activity
# of the workload run. The flow's corners are cleared so that the session
# reads the typical libraries alone.
power-by-supply:
	@mkdir -p $(INTEGRATION_DIR) && rm -f $(INTEGRATION_DIR)/power.csv
	grep -v set_driving_cell $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_clock.sdc
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/power_by_supply.tcl RUN_LOG_NAME_STEM=6_power \
	  CORNERS= CORNER=TC MCG_ACTIVITY=$(abspath $(INTEGRATION_SIGNOFF))/activity/activity.tcl \
	  MCG_POWER_REPORT=$(abspath $(INTEGRATION_DIR))/power.csv > $(INTEGRATION_DIR)/power.log 2>&1
	@test -s $(INTEGRATION_DIR)/power.csv && cat $(INTEGRATION_DIR)/power.csv

# Power during a memory test run: sign-off's power and drop checks on a copy
# of the configuration whose workload is the checkerboard half of a clean run
# in the registers run, between the two FIGURE lines that the bench prints.
# The copy lives in the build folder, since it differs only in [power].
MEMORY_TEST_POWER_DIR := $(BUILD)/signoff/memory-test-power
MEMORY_TEST_POWER_RUN ?= test=registers,seed=12

.PHONY: memory-test-power

memory-test-power:
	@mkdir -p $(INTEGRATION_DIR) $(BUILD)/signoff && rm -f $(INTEGRATION_DIR)/power_memory_test.csv
	sed -e 's/^workload = .*/workload = "$(MEMORY_TEST_POWER_RUN)"\nfrom_ns = "checkerboard_from_ns"\nto_ns = "checkerboard_to_ns"/' \
	  signoff/mcg.toml > $(BUILD)/signoff/memory_test_power.toml
	@grep -q '^to_ns = "checkerboard_to_ns"' $(BUILD)/signoff/memory_test_power.toml
	signoff run $(BUILD)/signoff/memory_test_power.toml --only power,ir --out $(MEMORY_TEST_POWER_DIR) \
	  > $(INTEGRATION_DIR)/memory_test_power.log 2>&1; tail -3 $(INTEGRATION_DIR)/memory_test_power.log
	grep -v set_driving_cell $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_clock.sdc
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/power_by_supply.tcl RUN_LOG_NAME_STEM=6_power_memory_test \
	  CORNERS= CORNER=TC MCG_ACTIVITY=$(abspath $(MEMORY_TEST_POWER_DIR))/activity/activity.tcl \
	  MCG_POWER_REPORT=$(abspath $(INTEGRATION_DIR))/power_memory_test.csv > $(INTEGRATION_DIR)/power_memory_test.log 2>&1
	@test -s $(INTEGRATION_DIR)/power_memory_test.csv && cat $(INTEGRATION_DIR)/power_memory_test.csv
