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
ROUTE_INPUTS := flow/route_prepare.tcl flow/route_repair.tcl flow/route_report.tcl
ECO_INPUTS := flow/eco.tcl flow/timing_load.tcl flow/final_timing.tcl
FINAL_INPUTS := flow/final_prepare.tcl flow/layer_rc.tcl flow/timing_load.tcl flow/final_timing.tcl
GDS_INPUTS := flow/picture.tcl

.PHONY: cts route eco final gds views signoff

# Clock tree with its repair
CTS_COMMANDS = rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && \
  $(LAYOUT_ORFS) do-cts

cts: place
	$(call flow_stage,cts,place,$(LAYOUT_COMMON) $(CTS_INPUTS),$(CTS_COMMANDS))

# Global route with repair, detailed route and fill cells, then the stage
# report from the routed database
ROUTE_COMMANDS = rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* && \
  $(LAYOUT_ORFS) do-route && \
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

# Final database, DEF, netlist and parasitics, then the final timing
FINAL_COMMANDS = rm -f $(FLOW_RESULTS)/6_* $(FLOW_REPORTS)/6_timing_* && \
  $(LAYOUT_ORFS) do-finish && \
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

# Hand-off views: LEF abstract and a Liberty model for each corner, each
# corner in a session of its own, from constraints without driving cells
VIEWS_DIR := $(BUILD)/views
VIEWS_COMMANDS = mkdir -p $(VIEWS_DIR) && \
  grep -v set_driving_cell $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_views.sdc && \
  for corner in slow fast; do \
    $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
      CORNERS=$$corner MCG_VIEW_CORNER=$$corner MCG_VIEWS_DIR=$(abspath $(VIEWS_DIR)) || exit 1; \
  done && \
  cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef \
     $(FLOW_RESULTS)/6_views.sdc constraints/mcg.upf flow/bumps.csv $(VIEWS_DIR)/

views: gds
	$(call flow_stage,views,gds,$(LAYOUT_COMMON) flow/views.tcl,$(VIEWS_COMMANDS))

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
