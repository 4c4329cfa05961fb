# CI: sign-off's front checks, the project's own bench in Verilator with the
# bypass checker bound in, the flow through placement, equivalence of the
# placed netlist, sign-off's early run on the placed DEF, and the floorplan
# and scan targets. Each part fails the run on its own. Paths are expanded
# late, since tools/flow.mk, which sets FLOW_RESULTS, is read after this file.

CI_OUT = $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_PLACED_DEF = $(FLOW_RESULTS)/3_place.def
CI_PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v

.PHONY: ci ci-signoff ci-bench ci-place ci-netlist ci-eqcheck ci-early ci-floorplan

ci: ci-signoff ci-bench ci-place ci-eqcheck ci-early ci-floorplan
	@echo "CI PASS"

ci-signoff:
	mkdir -p $(CI_OUT)
	signoff run signoff/mcg.toml --only $(CI_CHECKS) --out $(CI_OUT)/signoff

# Sign-off's bench takes no bind into the design, so the bypass model runs here
ci-bench: bench-verilator

ci-place: place

# Placed netlist for the equivalence check, written by the router from the
# placed database
ci-netlist: ci-place
	mkdir -p $(CI_OUT)
	echo 'read_db $(abspath $(FLOW_RESULTS))/3_place.odb' > $(CI_OUT)/netlist.tcl
	echo 'write_verilog $(abspath $(CI_PLACED_NETLIST))' >> $(CI_OUT)/netlist.tcl
	$(LAYPNR) -exit -no_init $(CI_OUT)/netlist.tcl > $(CI_OUT)/netlist.log 2>&1 || (tail -20 $(CI_OUT)/netlist.log; exit 1)

ci-eqcheck: ci-netlist
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(CI_PLACED_NETLIST) EQCHECK_SCAN=1

ci-early: ci-place
	signoff run signoff/mcg.toml --early $(CI_PLACED_DEF) --out $(CI_OUT)/early

ci-floorplan: ci-place
	python3 flow/check_floorplan.py --def $(CI_PLACED_DEF)
