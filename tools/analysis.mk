# Analyses of a finished build for the analysis document: drop maps, the
# grid's strap cuts, the congestion map and the worst paths through the
# arbiter and the aligners. The build folder may be another one, read only:
#   make analysis ANALYSIS_BUILD=/path/to/build ANALYSIS_RUN=so7-final
# and make analysis-doc also copies the pictures into doc/.

ANALYSIS_BUILD ?= $(BUILD)
ANALYSIS_OUT ?= $(BUILD)/analysis
ANALYSIS_RUN ?=
ANALYSIS_PATHS ?= 10
ANALYSIS_PICTURES := drop_VDD.png drop_VDD_CMP.png drop_VSS.png congestion.png strap_cuts.png

# The slow corner's libraries, as the flow reads them
ANALYSIS_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ANALYSIS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(ANALYSIS_NLDM)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib*))) \
  $(ANALYSIS_NLDM)/fakeram_256x64.lib $(ANALYSIS_NLDM)/fakeram7_64x256.lib

ANALYSIS_RESULTS = $(ANALYSIS_BUILD)/flow/results/asap7/mcg/base

.PHONY: analysis analysis-doc analysis-run drop-maps congestion-map strap-cuts critical-paths

analysis: drop-maps congestion-map strap-cuts critical-paths

analysis-doc: analysis
	cp $(addprefix $(ANALYSIS_OUT)/,$(ANALYSIS_PICTURES)) doc/

# Every picture names its run, so the name must be given
analysis-run:
	@test -n "$(ANALYSIS_RUN)" || { echo "analysis: give the run's name, ANALYSIS_RUN=NAME"; exit 1; }
	@mkdir -p $(ANALYSIS_OUT)

drop-maps: analysis-run
	python3 flow/drop_map.py $(ANALYSIS_BUILD) $(ANALYSIS_OUT) --run $(ANALYSIS_RUN) --flow-home $(FLOW_HOME)

congestion-map: analysis-run
	python3 flow/congestion_map.py $(ANALYSIS_BUILD) $(ANALYSIS_OUT) --run $(ANALYSIS_RUN) --flow-home $(FLOW_HOME)

strap-cuts: analysis-run
	python3 flow/strap_cuts.py $(ANALYSIS_BUILD) $(ANALYSIS_OUT) --run $(ANALYSIS_RUN)

# laypnr reads the routed database, which OpenROAD can't, with sign-off's
# parasitics of the slow corner. It takes about 1 GB and a few seconds.
critical-paths: analysis-run
	PATHS_LIBS="$(ANALYSIS_LIBS)" PATHS_DB=$(ANALYSIS_RESULTS)/6_final.odb \
	  PATHS_SDC=constraints/mcg.sdc PATHS_SPEF=$(ANALYSIS_BUILD)/signoff/mcg/parasitics/SS.spef \
	  PATHS_OUT=$(ANALYSIS_OUT)/critical_paths.txt PATHS_RUN=$(ANALYSIS_RUN) PATHS_COUNT=$(ANALYSIS_PATHS) \
	  $(LAYPNR) -threads 4 -exit -no_init flow/critical_paths.tcl > $(ANALYSIS_OUT)/critical_paths.log 2>&1 \
	  || { tail -20 $(ANALYSIS_OUT)/critical_paths.log; exit 1; }
	@sed -n '/^Worst setup paths/,$$p' $(ANALYSIS_OUT)/critical_paths.log
