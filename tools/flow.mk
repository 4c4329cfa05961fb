# Layout of mcg: OpenROAD-flow-scripts run by laypnr on the gatesyn netlist.
# Each stage keeps its database and runs again only when the content of its
# inputs changes; a stage that runs makes every later one run too.

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
FLOW_THREADS ?= 8
FLOW_NETLIST ?= $(BUILD)/synth/mcg.v
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/mcg/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/mcg/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/mcg/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
  NUM_CORES=$(FLOW_THREADS)

# Inputs of each stage
FLOW_COMMON := flow/config.mk tools/flow.mk flow/geometry.tcl flow/domains.tcl flow/regions.tcl \
  flow/layer_rc.tcl
FLOOR_INPUTS := $(FLOW_NETLIST) constraints/mcg.sdc /opt/signoff/sdc.tcl \
  flow/pins.tcl flow/floorplan.tcl flow/macros.tcl flow/lanes.tcl flow/pdn.tcl flow/bumps.csv \
  flow/scan_swap.tcl flow/floorplan_report.tcl
PLACE_INPUTS := flow/place_first.tcl flow/spares.tcl flow/fence.tcl flow/collars.tcl flow/place_report.tcl \
  flow/scan_stitch.tcl flow/picture.tcl

# Stage runner: $(1) stage, $(2) the stage before it, $(3) inputs, $(4) the
# commands. The stamp hashes the inputs that exist, the names of those that
# don't, the stamp of the stage before and the thread count.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$( { cat $(FLOW_STAMPS)/$(2).sha256 2>/dev/null; \
	             sha256sum $(wildcard $(3)); echo $(sort $(3)) $(FLOW_THREADS); } \
	           | sha256sum | cut -d' ' -f1 ); \
	if [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping its database"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).sha256 && { $(4); } && echo $$stamp > $(FLOW_STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: floorplan place ir layout-picture

# Netlist and SDC in, then floorplan, macros, taps and grid
FLOOR_COMMANDS = rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) && \
  $(ORFS) do-yosys do-1_synth do-floorplan && \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan_report.tcl RUN_LOG_NAME_STEM=2_report

floorplan: $(FLOW_NETLIST)
	$(call flow_stage,floorplan,,$(FLOW_COMMON) $(FLOOR_INPUTS),$(FLOOR_COMMANDS))

# Static drop at the bumps, by the router's power-grid analysis, on a saved
# stage (the floorplan by default)
IR_STAGE ?= 2_floorplan
ir:
	IR_STAGE=$(IR_STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir.tcl RUN_LOG_NAME_STEM=$(IR_STAGE)_ir

# Global placement, repair and detailed placement, then the reports and a
# picture of the placed design
PLACE_COMMANDS = rm -f $(FLOW_RESULTS)/3_* && \
  $(ORFS) do-place && \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report && \
  $(MAKE) --no-print-directory layout-picture FLOW_PICTURE_STAGE=3_place

place: floorplan
	$(call flow_stage,place,floorplan,$(FLOW_COMMON) $(PLACE_INPUTS),$(PLACE_COMMANDS))

# Picture of a stage's DEF, drawn by OpenROAD, since laypnr draws none
FLOW_PICTURE_STAGE ?= 3_place
layout-picture:
	QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(abspath $(FLOW_RESULTS)/$(FLOW_PICTURE_STAGE).def) \
	  PICTURE_PNG=$(abspath $(FLOW_REPORTS)/$(FLOW_PICTURE_STAGE).png) \
	  FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(FLOW_LOGS)/$(FLOW_PICTURE_STAGE)_picture.log 2>&1
