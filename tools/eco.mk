# Release 1.3.1: the patches of eco/ on a copy of the frozen tree, whose cases
# come from its own patched generator, and its bench in Verilator and poppy.
# These targets run at commit 9857e17, whose rtl/ is release 1.3's; later
# commits hold the window field in rtl/, and the patches no longer apply.

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_STAGE := $(ECO_DIR)/stage
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FAULTS ?= $(sort $(wildcard tests/faults/eco_*.patch))

.PHONY: eco-tree eco-cases eco-bench eco-bench-verilator eco-bench-sim eco-faults eco-synth eco-gates

# Tracked files and the patches go into a fresh stage first. The tree then
# takes only the files whose content changed, so that the others keep their
# times and the bench is built again only when its sources changed.
define eco_stage
	rm -rf $(2) && mkdir -p $(2)
	git ls-files -z | rsync -a --from0 --files-from=- . $(2)/
	for file in $(1); do \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(2) < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
endef

eco-tree:
	$(call eco_stage,$(ECO_PATCHES),$(ECO_STAGE))
	mkdir -p $(ECO_TREE)
	rsync -rc --delete --exclude /build --exclude __pycache__ $(ECO_STAGE)/ $(ECO_TREE)/

# Cases written by the patched generator, then read back with --check, and
# the model's own tests
eco-cases: eco-tree
	cd $(ECO_TREE)/model && python3 generate_cases.py > $(abspath $(ECO_DIR))/cases.log
	cd $(ECO_TREE)/model && python3 generate_cases.py --check > $(abspath $(ECO_DIR))/cases_check.log \
	  || { cat $(abspath $(ECO_DIR))/cases_check.log; exit 1; }
	cd $(ECO_TREE)/model && python3 -m unittest test_model 2> $(abspath $(ECO_DIR))/model_test.log \
	  || { tail -n 20 $(abspath $(ECO_DIR))/model_test.log; exit 1; }
	@head -n 10 $(ECO_DIR)/cases.log
	@tail -n 1 $(ECO_DIR)/model_test.log

# The tree's own make, so that the runs come from its patched design.json
eco-bench-verilator: eco-cases
	$(MAKE) --no-print-directory -C $(ECO_TREE) bench-verilator BUILD=build

eco-bench-sim: eco-cases
	$(MAKE) --no-print-directory -C $(ECO_TREE) bench-sim BUILD=build

eco-bench: eco-bench-verilator eco-bench-sim

# The patched RTL synthesized by the tree's own rules: the netlist that the
# ECO's equivalence check holds the edited layout to. No cell of it enters
# the layout.
eco-synth: eco-tree
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth BUILD=build

# Each deliberate bug of tests/faults/eco_*.patch on top of the patches must
# fail some Verilator run. A copy that doesn't build counts as missed.
eco-faults: eco-cases
	@missed=""; \
	for fault in $(ECO_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  copy=$(ECO_DIR)/faults/$$name; \
	  mkdir -p $$copy; \
	  rsync -rc --delete --exclude /build --exclude __pycache__ $(ECO_TREE)/ $$copy/; \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$copy < $$fault || { missed="$$missed $$name"; continue; }; \
	  if ! $(MAKE) --no-print-directory -C $$copy build/bench/verilator/Vmcg_tb BUILD=build > $$copy/build.log 2>&1; then \
	    echo "$$name: the copy does not build, see $$copy/build.log"; missed="$$missed $$name"; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory -C $$copy bench-verilator BUILD=build > $$copy/bench.log 2>&1; then \
	    echo "$$name: every run passes"; missed="$$missed $$name"; \
	  else \
	    echo "$$name: rejected by $$(grep -c ' FAIL ' $$copy/bench.log) runs"; \
	    grep ' FAIL ' $$copy/bench.log | sed 's/^/  /'; \
	    grep -h -m 1 'BENCH ERROR' $$copy/build/bench/verilator/*.log | head -n 3 | cut -c1-160 | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "eco-faults: missed$$missed"; exit 1; fi; \
	echo "eco-faults: every fault rejected"

# The patched bench's window runs on the ECO's routed netlist in poppy, four
# states from X, with the kit's cell models as the four-state checks take
# them (checks/fourstate.py, which also makes the LVT and SLVT copies). The
# netlist holds no package, so the tree's mcg_pkg.sv comes first for the
# bench. ECO_GATES_NETLIST names another netlist, a kept copy of an earlier
# ECO's for one.
ECO_GATES_DIR := $(ECO_DIR)/gates
ECO_GATES_NETLIST ?= $(FLOW_WORK)/results/asap7/mcg/eco_route/6_final.v
ECO_GATES_RUNS ?= +test=window_change,+seed=13 +test=long_offset,+seed=5,+then=window
ECO_GATES_BENCH = $(addprefix $(ECO_TREE)/,$(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(ECO_TREE)/design.json"))["bench"]["files"]))'))

eco-gates: eco-cases
	@test -s $(ECO_GATES_NETLIST) || { echo "eco-gates: FAIL: no netlist at $(ECO_GATES_NETLIST)"; exit 1; }
	@rm -rf $(ECO_GATES_DIR) && mkdir -p $(ECO_GATES_DIR)
	@cp $(ECO_GATES_NETLIST) $(ECO_GATES_DIR)/mcg.v
	@FLOW_HOME=$(FLOW_HOME) python3 -c 'import sys; sys.path.insert(0, "checks"); import fourstate; \
	  print("\n".join("-v " + path for path in fourstate.kit_models(sys.argv[1])))' $(abspath $(ECO_GATES_DIR)) \
	  > $(ECO_GATES_DIR)/kit.f
	@printf '%s\n' $(ECO_TREE)/rtl/mcg_pkg.sv $(ECO_GATES_DIR)/mcg.v $(MACRO_MODELS) > $(ECO_GATES_DIR)/files.f
	@cat $(ECO_GATES_DIR)/kit.f >> $(ECO_GATES_DIR)/files.f
	@printf '%s\n' $(ECO_GATES_BENCH) >> $(ECO_GATES_DIR)/files.f
	@echo "eco-gates: $(ECO_GATES_NETLIST), $$(sha256sum < $(ECO_GATES_DIR)/mcg.v | cut -c1-12)"
	@failed=0; \
	for run in $(ECO_GATES_RUNS); do \
	  name=$$(echo $$run | tr -d '+'); \
	  log=$(ECO_GATES_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  poppy sim -f $(ECO_GATES_DIR)/files.f --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 -nospecify \
	    --threads 1 --build-threads 4 --cache $(ECO_GATES_DIR)/cache \
	    $$(echo $$run | tr ',' ' ') +cases=$(ECO_TREE)/tests/cases +period_ns=1 > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf 'gates      %-36s %-4s %6s s\n' $$name $$result $$(( $$(date +%s) - start )); \
	  if [ $$result = FAIL ]; then grep -m 6 'BENCH ERROR\|error' $$log | cut -c1-160 | sed 's/^/  /'; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-gates: FAIL"; exit 1; fi; \
	echo "eco-gates: PASS"
