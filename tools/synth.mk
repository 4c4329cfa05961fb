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

# A layout netlist also holds the SLVT cells that timing repair chose
EQCHECK_LIB_NAMES := $(SYNTH_LIB_NAMES) $(foreach vt,SL, \
  asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib)
EQCHECK_LIBS := $(addprefix $(LIB_DIR)/,$(EQCHECK_LIB_NAMES))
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

# The RTL is copied first, so that the netlist and the reference for the
# equivalence check come from the same text while others edit the tree.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))
SYNTH_LIB_FLAGS = $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS))

$(SYNTH_DIR)/mcg.v: $(RTL_FILES) constraints/mcg.sdc tools/synth.tcl tools/synth.mk flow/cell_counts.tcl $(SYNTH_LIBS) | $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=constraints/mcg.sdc \
	SYNTH_RTL="$(SYNTH_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	gatesyn ref --top mcg $(SYNTH_LIB_FLAGS) --findings $(SYNTH_DIR)/findings.txt \
	  -o $(SYNTH_DIR)/ref.v $(SYNTH_RTL) > $(SYNTH_DIR)/ref.log 2>&1 || (tail -20 $(SYNTH_DIR)/ref.log; exit 1)
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true
	NETLIST=$@ FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/cell_counts.tcl > $(SYNTH_DIR)/units.log 2>&1
	sed -n '/^unit /,$$p' $(SYNTH_DIR)/units.log | tee $(SYNTH_DIR)/units.txt

# Equivalence of a netlist with the RTL, the synthesized one by default.
# A layout netlist with scan is checked with scan_en held low and without the
# scan outputs, which the RTL ties off: EQCHECK_NETLIST=... EQCHECK_SCAN=1.
# eqcheck refuses paths through links, so it runs in the real folder.
EQCHECK_NETLIST ?= $(SYNTH_DIR)/mcg.v
EQCHECK_SCAN ?= 0

.PHONY: eqcheck
eqcheck: $(SYNTH_DIR)/mcg.v $(EQCHECK_NETLIST) $(EQCHECK_LIBS) | $(EQCHECK_DIR)
	rm -rf $(EQCHECK_DIR)/in
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	if [ "$(EQCHECK_SCAN)" = 1 ]; then \
	  perl -0pe 's{(module\s+mcg\s*\()(.*?)(\);)}{my ($$m, $$p, $$e) = ($$1, $$2, $$3); $$p =~ s/\bscan_out\b\s*,?//; $$p =~ s/,\s*$$//; "$$m$$p$$e"}se; s{^(\s*)output\s+(\[\d+:0\]\s*)?scan_out\s*;}{$$1wire $$2scan_out;}m' \
	    $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/mcg.v; \
	  gatesyn ref --top mcg $(SYNTH_LIB_FLAGS) --remove-port scan_out \
	    -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 || (tail -20 $(EQCHECK_DIR)/ref.log; exit 1); \
	else \
	  cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/mcg.v; \
	  cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQCHECK_DIR)/in/; \
	fi
	cp tools/eqcheck.yaml $(EQCHECK_DIR)/job.yaml
	printf "liberty_files: [%s]\n" "$$(realpath $(EQCHECK_LIBS) $(SYNTH_MACRO_LIBS) | sed "s/.*/'&'/" | paste -sd, -)" >> $(EQCHECK_DIR)/job.yaml
	if [ "$(EQCHECK_SCAN)" = 1 ]; then echo "constants: {scan_en: 0}" >> $(EQCHECK_DIR)/job.yaml; fi
	cd "$$(realpath $(EQCHECK_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log | cut -c1-400; exit $$status
