# Layout of mcg after placement: clock tree, routing, finishing, GDS and
# hand-off views, run by laypnr in OpenROAD-flow-scripts, then sign-off.
# Stages keep their databases in build/flow as the placement does, and each
# runs again only when its inputs or the stage before it changed.

# The settings of these stages, which include flow/config.mk
LAYOUT_CONFIG := $(CURDIR)/flow/layout.mk

# laypnr's tree builder spends skew on timing unless a limit bounds it, and
# the port registers on the VDD branch and behind the root gate must stay
# within 30 ps of the mean arrival. Its other flags are its defaults.
LAYOUT_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 30

LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  NUM_CORES=$(FLOW_THREADS) \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)"

# Inputs of each stage
LAYOUT_COMMON := $(FLOW_COMMON) tools/layout.mk flow/layout.mk flow/legalize.tcl flow/slack.tcl
CTS_INPUTS := flow/cts_prepare.tcl flow/cts_repair.tcl
ROUTE_INPUTS := flow/route_prepare.tcl flow/route_repair.tcl flow/route_report.tcl flow/extract.tcl
ECO_INPUTS := flow/eco.tcl flow/timing_load.tcl flow/final_timing.tcl
FINAL_INPUTS := flow/final_prepare.tcl flow/extract.tcl flow/timing_load.tcl flow/final_timing.tcl
GDS_INPUTS := flow/picture.tcl

.PHONY: cts route eco final gds views views-update signoff

# Clock tree with its repair
CTS_COMMANDS = rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && \
  $(LAYOUT_ORFS) do-cts

cts: place
	$(call flow_stage,cts,place,$(LAYOUT_COMMON) $(CTS_INPUTS),$(CTS_COMMANDS))

# Extraction of a routed DEF by OpenROAD, whose extractor sign-off runs:
# $(1) the DEF, $(2) the SPEF, $(3) the log's name. laypnr's own read 7% more
# capacitance than sign-off's from the same rules (run ft2-parasitics). The
# run target pipes through tee, so a failed session shows by a SPEF that is
# missing or cut short.
define extract_session
  rm -f $(FLOW_RESULTS)/$(2) && \
  $(LAYOUT_ORFS) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
    RUN_LOG_NAME_STEM=$(3) CORNERS=slow MCG_EXTRACT_DEF=$(1) MCG_EXTRACT_SPEF=$(2) && \
  tail -n 1 $(FLOW_RESULTS)/$(2) | grep -q '^\*END'
endef

# Global route with repair, detailed route and fill cells, the routed DEF
# and its extraction, then the stage report from the routed database
ROUTE_COMMANDS = rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && \
  $(LAYOUT_ORFS) do-route && \
  $(LAYOUT_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=5_route_def \
    ODB_FILE=$(abspath $(FLOW_RESULTS))/5_route.odb DEF_FILE=$(abspath $(FLOW_RESULTS))/5_route.def && \
  $(call extract_session,5_route.def,5_route.spef,5_extract) && \
  $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl RUN_LOG_NAME_STEM=5_report

route: cts
	$(call flow_stage,route,cts,$(LAYOUT_COMMON) $(ROUTE_INPUTS),$(ROUTE_COMMANDS))

# Timing of each mode at each corner, each in a session of its own: $(1) the
# database, $(2) its late parasitics, $(3) the reports' name. The run target
# pipes through tee, so a session that failed shows by its missing report.
TIMING_MODES := func cmp_off shift
define timing_sessions
  for mode in $(TIMING_MODES); do \
    for corner in slow fast; do \
      $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_timing.tcl RUN_LOG_NAME_STEM=$(3)_$${mode}_$$corner \
        CORNERS=$$corner MCG_TIMING_MODE=$$mode MCG_TIMING_DB=$(1) MCG_TIMING_SPEF=$(2) MCG_TIMING_NAME=$(3) && \
      test -s $(FLOW_REPORTS)/$(3)_$${mode}_$$corner.txt || exit 1; \
    done; \
  done && \
  cat $(foreach mode,$(TIMING_MODES),$(FLOW_REPORTS)/$(3)_$(mode)_slow.txt $(FLOW_REPORTS)/$(3)_$(mode)_fast.txt) \
    > $(FLOW_REPORTS)/$(3).txt
endef

# ECO on the routed database: the timing sessions on the router's result,
# then setup and hold mended against their targets and the touched nets
# routed again. It reads the fill stage's copy and writes 5_route.odb, which
# the final stage takes.
ECO_HOLD_TARGET ?= 5
ECO_SETUP_TARGET ?= 20
ECO_COMMANDS = rm -f $(FLOW_RESULTS)/6_* $(FLOW_REPORTS)/5_eco_* && \
  $(call timing_sessions,5_3_fillcell.odb,5_route.spef,5_eco_timing) && \
  MCG_ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) MCG_ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) \
  $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco CORNERS=slow

eco: route
	$(call flow_stage,eco,route,$(LAYOUT_COMMON) $(ECO_INPUTS),$(ECO_COMMANDS))

# Final database, DEF and netlist, the DEF's extraction in place of the
# final report's, then the final timing
FINAL_COMMANDS = rm -f $(FLOW_RESULTS)/6_* $(FLOW_REPORTS)/6_timing_* && \
  $(LAYOUT_ORFS) do-finish && \
  $(call extract_session,6_final.def,6_final.spef,6_extract) && \
  $(call timing_sessions,6_final.odb,6_final.spef,6_timing) && \
  cp $(FLOW_REPORTS)/6_timing.txt $(FLOW_REPORTS)/final_timing.txt

final: eco
	$(call flow_stage,final,eco,$(LAYOUT_COMMON) $(FINAL_INPUTS),$(FINAL_COMMANDS))

# GDS merged by KLayout from the final DEF and the cells' GDS, and a picture.
# The platform's layer map puts pin shapes on datatype 251 with their labels
# on 2, which is where the checks read them, so the GDS needs no change.
GDS_COMMANDS = $(LAYOUT_ORFS) do-gds && \
  $(MAKE) --no-print-directory layout-picture FLOW_PICTURE_STAGE=6_final

gds: final
	$(call flow_stage,gds,final,$(LAYOUT_COMMON) $(GDS_INPUTS),$(GDS_COMMANDS))

# Hand-off views from the routed layout: the flow's results, or the folder
# given in VIEWS_LAYOUT, which then builds no layout stage first. Each view
# comes from a session of its own. laypnr writes the layout's own views and
# the timing models from the database. OpenROAD writes the standalone SDCs
# from the DEF and reads them back, since sign-off's helper picks its
# reference pins with OpenSTA's inner commands there, as sign-off does.
VIEWS_LAYOUT ?=
VIEWS_SOURCE := $(if $(VIEWS_LAYOUT),$(VIEWS_LAYOUT),$(FLOW_RESULTS))
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4
VIEWS_MODES := func cmp_off shift
VIEWS_CORNERS := SS:ss_0p63v_100c TT:tt_0p70v_25c FF:ff_0p77v_0c
VIEWS_SMALL := mcg.lef mcg_ss_0p63v_100c.lib mcg_tt_0p70v_25c.lib mcg_ff_0p77v_0c.lib \
  mcg_func.sdc mcg_cmp_off.sdc mcg_shift.sdc mcg.upf mcg_pin_order.csv mcg_bumps.csv \
  $(if $(wildcard flow/scan_chain_file.tcl),mcg_scan_chains.csv)
VIEWS_LARGE := mcg.gds mcg.def mcg.v mcg_pg.v mcg_lvs.v \
  mcg_ss_0p63v_100c.spef mcg_tt_0p70v_25c.spef mcg_ff_0p77v_0c.spef

VIEWS_INPUTS := flow/views_layout.tcl flow/views_sdc.tcl flow/views_model.tcl \
  flow/views_liberty.py flow/check_lef.py flow/check_gds.py flow/scan_chain_file.tcl \
  constraints/mcg.sdc constraints/mcg.upf flow/bumps.csv /opt/signoff/sdc.tcl \
  $(if $(VIEWS_LAYOUT),$(addprefix $(VIEWS_LAYOUT)/6_final.,odb def gds v spef))

# One session of the layout tool: $(1) script, $(2) log name, $(3) settings.
# Its output goes to the log alone, and a failure prints the log's end.
views_session = $(LAYOUT_ORFS) run NUM_CORES=$(VIEWS_THREADS) \
  RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2) \
  MCG_VIEWS_LAYOUT=$(abspath $(VIEWS_SOURCE)) MCG_VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  MCG_VIEWS_WORK=$(abspath $(VIEWS_WORK)) MCG_VIEWS_CONSTRAINTS=$(CURDIR)/constraints/mcg.sdc \
  $(3) > /dev/null || { tail -n 20 $(FLOW_LOGS)/$(2).log; exit 1; }

VIEWS_COMMANDS = rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_WORK) && \
  $(call views_session,views_layout.tcl,6_views_layout) && \
  python3 flow/check_lef.py $(VIEWS_DIR)/mcg.lef $(VIEWS_SOURCE)/6_final.def \
    $(VIEWS_DIR)/mcg_pin_order.csv flow/bumps.csv && \
  for mode in model $(VIEWS_MODES); do \
    dir=$$([ $$mode = model ] && echo $(abspath $(VIEWS_WORK)) || echo $(abspath $(VIEWS_DIR))); \
    $(call views_session,views_sdc.tcl,6_views_sdc_$$mode,OPENROAD_EXE=$(OPENROAD) \
      MCG_VIEWS_STEP=write MCG_VIEWS_MODE=$$mode MCG_VIEWS_SDC=$$dir/mcg_$$mode.sdc \
      MCG_VIEWS_PATHS=$(abspath $(VIEWS_WORK))/paths_$$mode.txt); \
  done && \
  for mode in $(VIEWS_MODES); do \
    $(call views_session,views_sdc.tcl,6_views_sdc_check_$$mode,OPENROAD_EXE=$(OPENROAD) \
      MCG_VIEWS_STEP=check MCG_VIEWS_MODE=$$mode MCG_VIEWS_SDC=$(abspath $(VIEWS_DIR))/mcg_$$mode.sdc \
      MCG_VIEWS_PATHS=$(abspath $(VIEWS_WORK))/paths_$$mode.txt); \
    grep "reads back" $(FLOW_LOGS)/6_views_sdc_check_$$mode.log; \
  done && \
  for view in $(VIEWS_CORNERS); do \
    corner=$$(echo $$view | cut -d: -f1); name=$$(echo $$view | cut -d: -f2); \
    $(call views_session,views_model.tcl,6_views_model_$$corner,MCG_VIEWS_CORNER=$$corner); \
    python3 flow/views_liberty.py $(VIEWS_WORK)/mcg_$$corner.lib $(VIEWS_WORK)/port_supply.tsv \
      $(VIEWS_DIR)/mcg_$$name.lib --library mcg_$$name --corner "$$corner ($$name)" || exit 1; \
  done && \
  cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS_DIR)/mcg.gds && \
  cp $(VIEWS_SOURCE)/6_final.def $(VIEWS_DIR)/mcg.def && \
  cp $(VIEWS_SOURCE)/6_final.v $(VIEWS_DIR)/mcg.v && \
  cp $(VIEWS_SOURCE)/6_final.spef $(VIEWS_DIR)/mcg_ss_0p63v_100c.spef && \
  ln $(VIEWS_DIR)/mcg_ss_0p63v_100c.spef $(VIEWS_DIR)/mcg_tt_0p70v_25c.spef && \
  ln $(VIEWS_DIR)/mcg_ss_0p63v_100c.spef $(VIEWS_DIR)/mcg_ff_0p77v_0c.spef && \
  python3 flow/check_gds.py $(VIEWS_DIR)/mcg.gds $(VIEWS_DIR)/mcg.def --empty 'fakeram*' && \
  { echo "\# Generated by make views as a copy of constraints/mcg.upf. Do not edit."; cat constraints/mcg.upf; } > $(VIEWS_DIR)/mcg.upf && \
  { echo "\# Generated by make views as a copy of flow/bumps.csv. Do not edit."; cat flow/bumps.csv; } > $(VIEWS_DIR)/mcg_bumps.csv && \
  ( cd $(VIEWS_DIR) && for file in $(VIEWS_LARGE); do \
      printf "%s  %s  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
    done > MANIFEST )

VIEWS_STAGE ?= views
views: $(if $(VIEWS_LAYOUT),,gds)
	$(call flow_stage,$(VIEWS_STAGE),gds,$(LAYOUT_COMMON) $(VIEWS_INPUTS),$(VIEWS_COMMANDS))
	@echo "views: $(VIEWS_DIR)/MANIFEST" && cat $(VIEWS_DIR)/MANIFEST

# The small views into views/, for commit after a layout changes
views-update: views
	mkdir -p views
	cd $(VIEWS_DIR) && cp $(VIEWS_SMALL) $(CURDIR)/views/

# Sign-off of every level, then the project's own checks. Both run even when
# the first fails, and the target fails when either does. SIGNOFF_FLAGS adds
# options, such as --record after a change that moves the figures.
SIGNOFF_OUT := $(BUILD)/signoff/mcg
SIGNOFF_FLAGS ?=

signoff: gds views
	status=0; \
	signoff run signoff/mcg.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
