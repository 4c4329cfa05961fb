# Bench runs of mcg_tb in Verilator and in poppy, under build/bench.
# The runs are the bench plusargs of design.json, each with +period_ns=1 last
# as the sign-off adds it; BENCH_ARGS adds plusargs to every run.

FLOW_HOME ?= /opt/orfs/flow
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := mcg_tb
BENCH_FILES := tb/mcg_ring_master.sv tb/mcg_wbus_checker.sv tb/mcg_bypass_tally.sv tb/mcg_bypass_checker.sv tb/mcg_tb.sv
BENCH_ARGS ?=
BENCH_SEED ?= 1
BENCH_JOBS ?= 4
KIT_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

# One word per run, plusargs joined by commas
BENCH_RUNS ?= $(shell python3 -c 'import json; \
  [print(",".join(a.split())) for a in json.load(open("design.json"))["bench"]["plusargs"]]')

BENCH_VERILATOR := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-verilator bench-sim

bench: bench-verilator bench-sim

$(BENCH_DIR)/bench.f: $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(foreach cell,$(KIT_CELLS),-v $(cell)) $(BENCH_FILES) > $@

$(BENCH_VERILATOR): $(BENCH_DIR)/bench.f
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top $(BENCH_TOP) -f $< -Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) \
	  > $(BENCH_DIR)/verilator.log 2>&1 || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

# A run passes with exit status 0, BENCH PASS as its last line (Verilator's
# own report lines start with '- ') and no BENCH FAIL anywhere.
define bench_loop
	@mkdir -p $(BENCH_DIR)/$(1)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+'); \
	  log=$(BENCH_DIR)/$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$(echo $$run | tr ',' ' ') $(BENCH_ARGS) +period_ns=1 > $$log 2>&1; status=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { print a + b }'); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-10s %-36s %-4s %6s s\n' $(1) $$name $$result $$seconds; \
	done; \
	printf '%-10s %-36s %-4s %6s s\n' $(1) total "" $$total; \
	exit $$failed
endef

bench-verilator: $(BENCH_VERILATOR)
	$(call bench_loop,verilator,$(BENCH_VERILATOR))

# Four-state, from an unknown start
bench-sim: $(BENCH_DIR)/bench.f
	$(call bench_loop,sim,poppy sim -f $(BENCH_DIR)/bench.f --timescale 1ns/1ps --top $(BENCH_TOP) \
	  --seed $(BENCH_SEED) --threads 1 --build-threads 4 --cache $(BENCH_DIR)/poppy/cache)
