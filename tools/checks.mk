# The project's own checks beyond sign-off, with the simulator command lines
# that the scripts in checks/ take as templates. Each target prints one PASS
# or FAIL line and keeps its log in build/checks.

CHECKS_DIR := $(BUILD)/checks
CHECKS_SYNTH_NETLIST := $(BUILD)/synth/mcg.v

# poppy runs the four-state simulations, Icarus the scan shift
CHECKS_SIMULATOR := poppy sim -f {files} --top {top} --seed 1 -nospecify --threads 1 --build-threads 4
CHECKS_SCAN_SIMULATOR := iverilog -g2012 -o {dir}/shift.vvp -s {top} -f {files} && vvp -n {dir}/shift.vvp

# Layout results, most finished first
CHECKS_LAYOUT_DEF = $(firstword $(wildcard $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/3_place.def))
CHECKS_FINAL = $(wildcard $(FLOW_RESULTS)/6_final.v)
CHECKS_SCAN_LAYOUTS = $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/3_place.def
CHECKS_LATENCY_SOURCES = $(BUILD)/signoff/mcg/report.json \
  $(BUILD)/bench/verilator/test=workload.log $(BUILD)/bench/sim/test=workload.log

CHECKS_ENV = RTL_FILES="$(RTL_FILES)" MACRO_MODELS="$(MACRO_MODELS)" FLOW_HOME=$(FLOW_HOME) \
  SIMULATOR='$(CHECKS_SIMULATOR)' SCAN_SIMULATOR='$(CHECKS_SCAN_SIMULATOR)'
CHECKS_VERDICT = $(CHECKS_ENV) checks/verdict.sh

.PHONY: checks check-clamps check-upf fourstate-cmp-off fourstate-reset scan-shift check-latency check-grid check-spares check-scan-en checks-faults

# Every check, on to the end even after a failure
checks:
	@status=0; \
	for target in check-clamps check-upf fourstate-cmp-off fourstate-reset scan-shift check-latency check-grid check-spares check-scan-en; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Every row point under the band within a spare x1 output's reach of a group
check-spares: $(BUILD)/spares/spare_reach.txt
	@$(CHECKS_VERDICT) check-spares $(CHECKS_DIR)/logs/check-spares.log \
	  python3 flow/spare_cover.py $(FLOW_REPORTS)/spares.tsv $(FLOW_RESULTS)/3_place.def $<

# Clamps on the layout's DEF, or on the synthesized netlist before there is one
check-clamps:
	@$(CHECKS_VERDICT) check-clamps $(CHECKS_DIR)/logs/check-clamps.log \
	  env $(if $(CHECKS_LAYOUT_DEF),DEF=$(CHECKS_LAYOUT_DEF),NETLIST=$(CHECKS_SYNTH_NETLIST)) \
	  openroad -exit -no_init checks/clamps.tcl

# The UPF's isolation against the crossings that the clamp check lists. The
# list is removed first, so that a failed listing can't leave an old one.
check-upf:
	@mkdir -p $(CHECKS_DIR)/check-upf && rm -f $(CHECKS_DIR)/check-upf/crossings.txt
	@env $(if $(CHECKS_LAYOUT_DEF),DEF=$(CHECKS_LAYOUT_DEF),NETLIST=$(CHECKS_SYNTH_NETLIST)) FLOW_HOME=$(FLOW_HOME) \
	  CROSSINGS_OUT=$(CHECKS_DIR)/check-upf/crossings.txt \
	  openroad -exit -no_init checks/clamps.tcl > $(CHECKS_DIR)/check-upf/crossings.log 2>&1 || true
	@$(CHECKS_VERDICT) check-upf $(CHECKS_DIR)/logs/check-upf.log \
	  tclsh checks/upf_check.tcl constraints/mcg.upf $(CHECKS_DIR)/check-upf/crossings.txt rtl

# The four-state simulations run the RTL and then a netlist: the final one with
# its domains from the layout's supplies, or the synthesized one with domains
# by name. The netlist is copied first, since synthesis may rewrite it.
CHECKS_NETLIST = $(or $(CHECKS_FINAL),$(CHECKS_SYNTH_NETLIST))
CHECKS_DOMAIN_SOURCE = $(if $(CHECKS_FINAL),DEF=$(FLOW_RESULTS)/6_final.def,NETLIST=$(1))

define fourstate_run
	@mkdir -p $(CHECKS_DIR)/$(2); \
	netlist=$(CHECKS_NETLIST); \
	if [ -f $$netlist ]; then cp $$netlist $(CHECKS_DIR)/$(2)/mcg.v; netlist=$(CHECKS_DIR)/$(2)/mcg.v; fi; \
	$(if $(filter cmp_off,$(1)),env $(call CHECKS_DOMAIN_SOURCE,$$netlist) DOMAINS_OUT=$(CHECKS_DIR)/$(2)/domains.txt \
	  openroad -exit -no_init checks/clamps.tcl > $(CHECKS_DIR)/$(2)/domains.log 2>&1;) \
	$(CHECKS_VERDICT) $(2) $(CHECKS_DIR)/logs/$(2).log \
	  python3 checks/fourstate.py $(1) --out $(CHECKS_DIR)/$(2) --netlist $$netlist --domains $(CHECKS_DIR)/$(2)/domains.txt
endef

fourstate-cmp-off:
	$(call fourstate_run,cmp_off,fourstate-cmp-off)

fourstate-reset:
	$(call fourstate_run,reset,fourstate-reset)

# Shift through every chain of the layout's stitched netlist
scan-shift:
	@$(CHECKS_VERDICT) scan-shift $(CHECKS_DIR)/logs/scan-shift.log \
	  python3 checks/scan_shift.py --out $(CHECKS_DIR)/scan-shift $(CHECKS_SCAN_LAYOUTS)

# Workload figures of the bench, from the newest report or log that has them
check-latency:
	@$(CHECKS_VERDICT) check-latency $(CHECKS_DIR)/logs/check-latency.log \
	  python3 checks/latency.py $(CHECKS_LATENCY_SOURCES)

# Every supply pin of the layout to a bump of its net, through the grid
check-grid:
	@$(CHECKS_VERDICT) check-grid $(CHECKS_DIR)/logs/check-grid.log \
	  python3 checks/grid_connectivity.py $(or $(CHECKS_LAYOUT_DEF),$(FLOW_RESULTS)/6_final.def) --flow-home $(FLOW_HOME)

# scan_en's paths in sign-off's shift mode on the routed layout, in a
# session of the router's own flow, which knows the corners' libraries
CHECKS_SCAN_EN_SDC ?= constraints/mcg.sdc

check-scan-en:
	@$(CHECKS_VERDICT) check-scan-en $(CHECKS_DIR)/logs/check-scan-en.log \
	  $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/checks/scan_en_timing.tcl RUN_LOG_NAME_STEM=check_scan_en \
	    MCG_CHECK_LAYOUT=$(abspath $(FLOW_RESULTS)) MCG_CHECK_SDC=$(abspath $(CHECKS_SCAN_EN_SDC))

# Each check on its deliberate test bugs, where it must fail
checks-faults:
	@$(CHECKS_VERDICT) checks-faults $(CHECKS_DIR)/logs/checks-faults.log \
	  env CHECKS_DIR=$(CHECKS_DIR) SYNTH_NETLIST=$(CHECKS_SYNTH_NETLIST) SCAN_LAYOUTS="$(CHECKS_SCAN_LAYOUTS)" \
	  GRID_DEF=$(CHECKS_LAYOUT_DEF) \
	  checks/faults.sh
