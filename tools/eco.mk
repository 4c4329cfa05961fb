# Release 1.3.1: the patches of eco/ on a copy of the frozen tree, whose cases
# come from its own patched generator, and its bench in Verilator and poppy.

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_STAGE := $(ECO_DIR)/stage
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FAULTS ?= $(sort $(wildcard tests/faults/eco_*.patch))

.PHONY: eco-tree eco-cases eco-bench eco-bench-verilator eco-bench-sim eco-faults eco-synth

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
