# Spare cells: how long a net a spare x1 output drives within the slew aim
# at SS, and how far the farthest row point of a placed build lies from a
# group. The build folder may be another one, read only:
#   make spare-cover SPARE_BUILD=/var/cache/NAME

FLOW_HOME ?= /opt/orfs/flow
SPARE_DIR = $(BUILD)/spares
SPARE_BUILD ?= $(BUILD)
SPARE_RESULTS = $(SPARE_BUILD)/flow/results/asap7/mcg/base
SPARE_REPORTS = $(SPARE_BUILD)/flow/reports/asap7/mcg/base

# The kit's SS libraries of the RVT cells that the groups hold
SPARE_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SPARE_LIBS = $(foreach kind,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(SPARE_NLDM)/asap7sc7p5t_$(kind)_RVT_SS_nldm_2*.lib*))

.PHONY: spare-reach spare-cover spare-cover-fault

# OpenROAD's timer on a ladder of 1 um sections, with the flow's wire values.
# SPARE_INPUT_SLEW (ps) overrides the slew at the driver's input.
SPARE_REACH = @mkdir -p $(SPARE_DIR) && \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MCG_FLOW=$(CURDIR)/flow SPARE_REACH_DIR=$(SPARE_DIR) \
  SPARE_REACH_LIBS="$(SPARE_LIBS)" $(if $(SPARE_INPUT_SLEW),SPARE_REACH_INPUT_SLEW=$(SPARE_INPUT_SLEW)) \
  $(OPENROAD) -exit -no_init -no_splash flow/spare_reach.tcl > $(SPARE_DIR)/spare_reach.log 2>&1 \
  || { rm -f $(SPARE_DIR)/spare_reach.txt; tail -20 $(SPARE_DIR)/spare_reach.log; exit 1; }

spare-reach:
	$(SPARE_REACH)
	@cat $(SPARE_DIR)/spare_reach.txt

$(SPARE_DIR)/spare_reach.txt: flow/spare_reach.tcl flow/layer_rc.tcl tools/spares.mk
	$(SPARE_REACH)

spare-cover: $(SPARE_DIR)/spare_reach.txt
	python3 flow/spare_cover.py $(SPARE_REPORTS)/spares.tsv $(SPARE_RESULTS)/3_place.def $< \
	  > $(SPARE_DIR)/spare_cover.txt; status=$$?; cat $(SPARE_DIR)/spare_cover.txt; exit $$status

# The same check with the grid groups taken out must fail
spare-cover-fault: $(SPARE_DIR)/spare_reach.txt
	grep -v '\.spare_grid_' $(SPARE_REPORTS)/spares.tsv > $(SPARE_DIR)/spares_without_grid.tsv
	! python3 flow/spare_cover.py $(SPARE_DIR)/spares_without_grid.tsv $(SPARE_RESULTS)/3_place.def $<

# The synthesized netlist with the spare flops that the final layout holds
# unused, which sign-off's equivalence compares the final netlist with
# (flow/spare_netlist.py says why)
SPARE_SYNTH = $(BUILD)/spares/mcg_synth_spares.v

$(SPARE_SYNTH): $(BUILD)/synth/mcg.v $(FLOW_RESULTS)/6_final.def flow/spare_netlist.py
	@mkdir -p $(dir $@)
	python3 flow/spare_netlist.py $(BUILD)/synth/mcg.v $(FLOW_RESULTS)/6_final.def $@

signoff: $(SPARE_SYNTH)
