# Synthesis (gatesyn) and equivalence (eqcheck) of mcg

SYNTH_DIR := $(BUILD)/synth
EQCHECK_DIR := $(BUILD)/eqcheck
LIB_DIR := $(BUILD)/lib
FLOW_HOME ?= /opt/orfs/flow
NLDM_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_THREADS ?= 4

# Vt mix LVT and RVT; SLVT is left for timing repair after placement
SYNTH_VT := R L
SYNTH_LIB_NAMES := $(foreach vt,$(SYNTH_VT), \
  asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib)
SYNTH_LIBS := $(addprefix $(LIB_DIR)/,$(SYNTH_LIB_NAMES))
SYNTH_MACRO_LIBS := $(NLDM_DIR)/fakeram_256x64.lib $(NLDM_DIR)/fakeram7_64x256.lib

# Run-time copies of the kit's libraries, unpacked
$(LIB_DIR)/%.lib: | $(LIB_DIR)
	@if [ -f $(NLDM_DIR)/$*.lib.gz ]; then gunzip -c $(NLDM_DIR)/$*.lib.gz > $@.tmp; else cp $(NLDM_DIR)/$*.lib $@.tmp; fi
	mv $@.tmp $@

$(LIB_DIR) $(SYNTH_DIR) $(EQCHECK_DIR):
	mkdir -p $@

.PHONY: synth synth-libs
synth-libs: $(SYNTH_LIBS)

synth: $(SYNTH_DIR)/mcg.v

$(SYNTH_DIR)/mcg.v: $(RTL_FILES) constraints/mcg.sdc tools/synth.tcl tools/synth.mk flow/cell_counts.tcl $(SYNTH_LIBS) | $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=constraints/mcg.sdc \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	NETLIST=$@ FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/cell_counts.tcl > $(SYNTH_DIR)/units.log 2>&1
	sed -n '/^unit /,$$p' $(SYNTH_DIR)/units.log | tee $(SYNTH_DIR)/units.txt
