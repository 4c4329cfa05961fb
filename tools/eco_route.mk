# Metal-only ECO route by laypnr on a routed DEF: the nets that the edits
# touch are routed with every other net held, and their wiring is spliced
# into a copy of the DEF. By default it starts from the flow's final DEF:
#   make eco-route ECO_ROUTE_EDITS=FILE.tcl
# or, without building a layout stage, from a DEF beside its SDC:
#   make eco-route ECO_ROUTE_EDITS=FILE.tcl ECO_ROUTE_LAYOUT=FOLDER
# The window change's targets run at commit 9857e17 (tools/eco.mk).

ECO_ROUTE_EDITS ?=
ECO_ROUTE_LAYOUT ?=
ECO_ROUTE_SOURCE = $(if $(ECO_ROUTE_LAYOUT),$(ECO_ROUTE_LAYOUT),$(FLOW_WORK)/results/asap7/mcg/base)
ECO_ROUTE_THREADS ?= 4

# ECO_ROUTE_HOLD=0 holds no net, as the flow's ECO stage does, for
# comparison. It has a stage and a folder of its own.
ECO_ROUTE_HOLD ?= 1
ECO_ROUTE_NAME := eco_route$(if $(filter 0,$(ECO_ROUTE_HOLD)),_unheld)
ECO_ROUTE_DIR := $(BUILD)/$(ECO_ROUTE_NAME)

ECO_ROUTE_INPUTS := tools/eco_route.mk flow/eco_route.tcl flow/eco_splice.py $(ECO_ROUTE_EDITS) \
  $(if $(ECO_ROUTE_LAYOUT),$(ECO_ROUTE_LAYOUT)/6_final.def)

.PHONY: eco-route eco-route-edits eco-route-final eco-route-faults

eco-route-edits:
	@test -n "$(ECO_ROUTE_EDITS)" || { echo "eco-route: give the edit file, ECO_ROUTE_EDITS=FILE"; exit 1; }

# One laypnr session routes the touched nets and writes a scratch DEF in
# which they are the only wired nets; the splice takes their wiring into a
# copy of the source DEF and fails unless exactly the touched nets differ.
ECO_ROUTE_COMMANDS = rm -rf $(ECO_ROUTE_DIR) && mkdir -p $(ECO_ROUTE_DIR) && \
  $(LAYOUT_ORFS) run NUM_CORES=$(ECO_ROUTE_THREADS) \
    RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(ECO_ROUTE_NAME) \
    MCG_ECO_ROUTE_DEF=$(abspath $(ECO_ROUTE_SOURCE))/6_final.def \
    MCG_ECO_ROUTE_EDITS=$(abspath $(ECO_ROUTE_EDITS)) \
    MCG_ECO_ROUTE_DIR=$(abspath $(ECO_ROUTE_DIR)) MCG_ECO_ROUTE_HOLD=$(ECO_ROUTE_HOLD) > /dev/null && \
  test -s $(ECO_ROUTE_DIR)/scratch.def || { tail -n 20 $(FLOW_LOGS)/$(ECO_ROUTE_NAME).log; exit 1; } && \
  python3 flow/eco_splice.py $(ECO_ROUTE_SOURCE)/6_final.def $(ECO_ROUTE_DIR)/scratch.def \
    $(ECO_ROUTE_DIR)/touched.txt $(ECO_ROUTE_DIR)/6_final.def $(ECO_ROUTE_DIR)/eco_route.txt \
    --drc $(ECO_ROUTE_DIR)/drc.rpt

eco-route: eco-route-edits $(if $(ECO_ROUTE_LAYOUT),,final)
	$(call flow_stage,$(ECO_ROUTE_NAME),final,$(LAYOUT_COMMON) $(ECO_ROUTE_INPUTS),$(ECO_ROUTE_COMMANDS))

# The later steps on the patched DEF, in a flow variant of their own: the
# routed database read back from it by laypnr, a check of its rules and of
# its wiring by laypnr's check_wiring, which stop the rule on any marker or
# fault, then the final stage's extraction and timing sessions and the GDS.
# The variant's folders stand in for the flow's own in these commands alone,
# so the rule runs no stage of the flow first; make eco-route comes before.
ECO_ROUTE_VARIANT := eco_route

eco-route-final: FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mcg/$(ECO_ROUTE_VARIANT)
eco-route-final: FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/mcg/$(ECO_ROUTE_VARIANT)
eco-route-final: FLOW_LOGS = $(FLOW_WORK)/logs/asap7/mcg/$(ECO_ROUTE_VARIANT)
eco-route-final: LAYOUT_ORFS += FLOW_VARIANT=$(ECO_ROUTE_VARIANT) NUM_CORES=$(ECO_ROUTE_THREADS)

ECO_ROUTE_FINAL_COMMANDS = rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) && mkdir -p $(FLOW_RESULTS) && \
  cp $(ECO_ROUTE_DIR)/6_final.def $(ECO_ROUTE_SOURCE)/6_final.sdc $(FLOW_RESULTS)/ && \
  $(LAYOUT_ORFS) run \
    RUN_SCRIPT=$(CURDIR)/flow/eco_route_db.tcl RUN_LOG_NAME_STEM=eco_route_db > /dev/null && \
  test -s $(FLOW_RESULTS)/6_final.odb && \
  $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/tools/eco_route_wiring.tcl RUN_LOG_NAME_STEM=eco_route_wiring > /dev/null && \
  cat $(FLOW_REPORTS)/eco_route_db.txt && \
  awk 'END { if (NR != 2) exit 1 } $$NF != 0 { exit 1 }' $(FLOW_REPORTS)/eco_route_db.txt && \
  $(call extract_session,6_final.def,6_final.spef,6_extract) && \
  $(call timing_sessions,6_final.odb,6_final.spef,6_timing) && \
  $(LAYOUT_ORFS) do-gds

eco-route-final:
	@test -s $(ECO_ROUTE_DIR)/6_final.def || { echo "eco-route-final: no patched DEF, run make eco-route first"; exit 1; }
	$(call flow_stage,eco_route_final,$(ECO_ROUTE_NAME),$(LAYOUT_COMMON) tools/eco_route.mk flow/eco_route_db.tcl tools/eco_route_wiring.tcl $(FINAL_INPUTS),$(ECO_ROUTE_FINAL_COMMANDS))

# The splice on its deliberate bad input: the ECO route's wiring with one
# untouched net moved by a track. It passes only when the splice rejects
# that net.
ECO_ROUTE_FAULTS := $(ECO_ROUTE_DIR)/faults

eco-route-faults:
	@test -s $(ECO_ROUTE_DIR)/scratch.def || { echo "eco-route-faults: FAIL: no ECO route to damage, run make eco-route first"; exit 1; }
	@rm -rf $(ECO_ROUTE_FAULTS) && mkdir -p $(ECO_ROUTE_FAULTS)
	@net=$$(python3 tests/faults/eco_splice_moved_net.py $(ECO_ROUTE_SOURCE)/6_final.def \
	    $(ECO_ROUTE_DIR)/scratch.def $(ECO_ROUTE_DIR)/touched.txt $(ECO_ROUTE_FAULTS)/moved_net.def) || exit 1; \
	if python3 flow/eco_splice.py $(ECO_ROUTE_SOURCE)/6_final.def $(ECO_ROUTE_FAULTS)/moved_net.def \
	    $(ECO_ROUTE_DIR)/touched.txt $(ECO_ROUTE_FAULTS)/6_final.def $(ECO_ROUTE_FAULTS)/eco_route.txt \
	    > $(ECO_ROUTE_FAULTS)/moved_net.log; then \
	  echo "eco-route-faults: FAIL: the splice took the moved net $$net"; exit 1; \
	elif grep -q "^eco-splice: FAIL: nets differing but not touched: $$net$$" $(ECO_ROUTE_FAULTS)/moved_net.log; then \
	  tail -n 1 $(ECO_ROUTE_FAULTS)/moved_net.log; \
	  echo "eco-route-faults: PASS: the splice rejects the moved net $$net"; \
	else \
	  tail -n 3 $(ECO_ROUTE_FAULTS)/moved_net.log; \
	  echo "eco-route-faults: FAIL: the splice failed for another reason"; exit 1; \
	fi

# Release 1.3.1: the window change of flow/eco_window.tcl on release 1.3's
# routed database, which make gds builds first, its later steps, then the touched nets' drivers, lengths
# and slews, the endpoints that they reach, and the slack of every other
# endpoint against release 1.3's. The patched tree's design.json, with its
# paths from the project's root, is what the ECO's sign-off reads.
ECO_WINDOW_RESULTS = $(FLOW_WORK)/results/asap7/mcg/$(ECO_ROUTE_VARIANT)
ECO_WINDOW_REPORTS = $(FLOW_WORK)/reports/asap7/mcg/$(ECO_ROUTE_VARIANT)

.PHONY: eco-window

eco-window: eco-cases eco-synth
	test -s $(FLOW_RESULTS)/6_final.def || { echo "eco-window: no routed release 1.3 in $(FLOW_RESULTS), run make gds"; exit 1; }
	$(MAKE) --no-print-directory eco-route ECO_ROUTE_EDITS=flow/eco_window.tcl ECO_ROUTE_LAYOUT=$(FLOW_RESULTS)
	$(MAKE) --no-print-directory eco-route-final ECO_ROUTE_LAYOUT=$(FLOW_RESULTS)
	$(LAYOUT_ORFS) run FLOW_VARIANT=$(ECO_ROUTE_VARIANT) NUM_CORES=$(ECO_ROUTE_THREADS) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_nets.tcl RUN_LOG_NAME_STEM=eco_nets CORNERS=slow \
	  MCG_TIMING_MODE=func MCG_TIMING_DB=6_final.odb MCG_TIMING_SPEF=6_final.spef MCG_TIMING_NAME=eco_nets \
	  MCG_ECO_ROUTE_REPORT=$(abspath $(ECO_ROUTE_DIR))/eco_route.txt \
	  MCG_ECO_TOUCHED=$(abspath $(ECO_ROUTE_DIR))/touched.txt \
	  MCG_ECO_NETS=$(abspath $(ECO_ROUTE_DIR))/nets.txt > /dev/null
	test -s $(ECO_ROUTE_DIR)/nets.txt
	$(LAYOUT_ORFS) run FLOW_VARIANT=$(ECO_ROUTE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco_cone.tcl \
	  RUN_LOG_NAME_STEM=eco_cone MCG_ECO_TOUCHED=$(abspath $(ECO_ROUTE_DIR))/touched.txt \
	  MCG_ECO_CONE=$(abspath $(ECO_ROUTE_DIR))/cone.txt > /dev/null
	python3 flow/eco_timing.py $(FLOW_REPORTS) $(ECO_WINDOW_REPORTS) \
	  --touched $(ECO_ROUTE_DIR)/cone.txt > $(ECO_ROUTE_DIR)/timing.txt
	python3 flow/eco_design.py $(ECO_TREE) $(ECO_DIR)/design.json
	python3 flow/spare_netlist.py $(ECO_TREE)/build/synth/mcg.v $(ECO_WINDOW_RESULTS)/6_final.def \
	  $(ECO_DIR)/synth_spares.v
	@cat $(ECO_ROUTE_DIR)/timing.txt
	@tail -n 1 $(ECO_ROUTE_DIR)/nets.txt

# Hand-off views of release 1.3.1 from the ECO's layout, beside release
# 1.3's, and their copy into views/eco for commit
.PHONY: eco-views eco-views-update

eco-views:
	$(MAKE) --no-print-directory views VIEWS_LAYOUT=$(ECO_WINDOW_RESULTS) \
	  VIEWS_DIR=$(BUILD)/eco/views VIEWS_STAGE=eco_views

eco-views-update: eco-views
	mkdir -p views/eco
	cd $(BUILD)/eco/views && cp $(VIEWS_SMALL) $(CURDIR)/views/eco/
