# Stuck-at ATPG of the routed netlist, its own test, and a cross-check of
# sampled detected faults in Icarus. The engine is built here, never with
# -march=native, so that its results don't depend on the machine.

ATPG_DIR := $(BUILD)/atpg
ATPG_NETLIST ?= $(FLOW_RESULTS)/6_final.v
ATPG_TIME ?= 3600
ATPG_SAMPLES ?= 40
ATPG_THREADS ?= 4

# The bypass stands in for the SRAMs' read data only with scan_mode high
ATPG_HOLD ?= scan_mode=1
ATPG_ENGINE := $(ATPG_DIR)/libengine.so
ATPG_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ATPG_CELLS = $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(ATPG_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_TT_*)))
ATPG_LIBERTY = $(ATPG_CELLS) $(ATPG_NLDM)/fakeram_256x64.lib $(ATPG_NLDM)/fakeram7_64x256.lib
ATPG_CXX := g++ -O2 -std=c++17 -Wall -shared -fPIC -pthread
ATPG_LINK := -lcadical

.PHONY: atpg atpg-test

$(ATPG_ENGINE): test/atpg/engine.cpp
	@mkdir -p $(dir $@)
	$(ATPG_CXX) -o $@ $< $(ATPG_LINK)

# The netlist is copied first, since a layout run may rewrite it
atpg: $(ATPG_ENGINE)
	@test -f $(ATPG_NETLIST) || { echo "atpg: FAIL: no netlist at $(ATPG_NETLIST)"; exit 1; }
	cp $(ATPG_NETLIST) $(ATPG_DIR)/mcg.v
	python3 test/atpg/netlist.py --top mcg --liberty $(ATPG_LIBERTY) --cache $(ATPG_DIR)/cells.json \
	  --hold $(ATPG_HOLD) --out $(ATPG_DIR)/model.txt $(ATPG_DIR)/mcg.v
	python3 test/atpg/atpg.py --library $(ATPG_ENGINE) --model $(ATPG_DIR)/model.txt \
	  --netlist $(ATPG_NETLIST) --out $(ATPG_DIR)/run --time-limit $(ATPG_TIME) --threads $(ATPG_THREADS) \
	  --held $(ATPG_HOLD) --explain $(ATPG_SAMPLES)
	FLOW_HOME=$(FLOW_HOME) python3 test/atpg/crosscheck.py --netlist $(ATPG_DIR)/mcg.v \
	  --samples $(ATPG_DIR)/run/explain --macros $(MACRO_MODELS) --hold $(ATPG_HOLD) --out $(ATPG_DIR)/crosscheck

# The small netlist with known answers, then the same with each planted
# engine bug (one in the simulation, one in reading the solver's tests, one
# in finding the macro side of the read-data muxes) and
# with wrong expected values, all of which must fail
ATPG_PLANTED := atpg_and_unknown atpg_sat_model atpg_memory_side

atpg-test: $(ATPG_ENGINE)
	python3 test/atpg/selftest.py --library $(ATPG_ENGINE) --liberty $(ATPG_LIBERTY) \
	  --case tests/cases/atpg/tiny.v --out $(ATPG_DIR)/selftest
	python3 test/atpg/atpg.py --library $(ATPG_ENGINE) --model $(ATPG_DIR)/selftest/model.txt \
	  --out $(ATPG_DIR)/selftest/explained --threads 1 --max-blocks 1 --explain 20 > /dev/null
	FLOW_HOME=$(FLOW_HOME) python3 test/atpg/crosscheck.py --netlist tests/cases/atpg/tiny.v --top tiny \
	  --macros $(MACRO_MODELS) --hold mode=1 \
	  --samples $(ATPG_DIR)/selftest/explained/explain --out $(ATPG_DIR)/selftest/crosscheck
	@for bug in $(ATPG_PLANTED); do \
	  mkdir -p $(ATPG_DIR)/planted/$$bug && \
	  cp test/atpg/engine.cpp $(ATPG_DIR)/planted/$$bug/engine.cpp && \
	  patch -s $(ATPG_DIR)/planted/$$bug/engine.cpp tests/faults/$$bug.patch && \
	  $(ATPG_CXX) -o $(ATPG_DIR)/planted/$$bug/libengine.so $(ATPG_DIR)/planted/$$bug/engine.cpp $(ATPG_LINK) || exit 1; \
	  if python3 test/atpg/selftest.py --library $(ATPG_DIR)/planted/$$bug/libengine.so --liberty $(ATPG_LIBERTY) \
	    --case tests/cases/atpg/tiny.v --out $(ATPG_DIR)/planted/$$bug/selftest > $(ATPG_DIR)/planted/$$bug/selftest.log; then \
	    echo "atpg-test: FAIL: the planted engine bug $$bug passed"; exit 1; fi; \
	  echo "atpg-test: planted bug $$bug rejected: $$(tail -1 $(ATPG_DIR)/planted/$$bug/selftest.log)"; \
	done
	@if FLOW_HOME=$(FLOW_HOME) python3 test/atpg/crosscheck.py --netlist tests/cases/atpg/tiny.v --top tiny --corrupt \
	  --macros $(MACRO_MODELS) --hold mode=1 --samples $(ATPG_DIR)/selftest/explained/explain --out $(ATPG_DIR)/planted/crosscheck \
	  > $(ATPG_DIR)/planted/crosscheck.log; then \
	  echo "atpg-test: FAIL: the cross-check took wrong values"; exit 1; fi
	@echo "atpg-test: PASS: known answers kept, planted engine bugs and wrong values rejected"
