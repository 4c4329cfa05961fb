# Sign-off's DRC on further draws of windows, one folder per seed:
#   make drc-draws DRC_SEEDS="2 3 4"
# Each draw takes about 25 minutes on four cores, so run them one at a time.

DRC_SEEDS ?= 2 3 4
DRC_JOBS ?= 4
DRC_CONFIG ?= signoff/mcg.toml
DRC_DRAW_DIRS = $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc-seed$(seed))
DRC_DEF ?= $(BUILD)/flow/results/asap7/mcg/base/6_final.def

# Folders of earlier draws on the same GDS, such as the whole run's
# $(BUILD)/signoff/mcg, to count in the union
DRC_DRAWS_WITH ?=

.PHONY: drc-draws drc-draws-report

# Every draw runs even after one fails, then the union is reported
drc-draws:
	@status=0; \
	for seed in $(DRC_SEEDS); do \
	  echo "drc draw with seed $$seed"; \
	  nice -n 10 signoff run $(DRC_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) \
	    --out $(BUILD)/signoff/drc-seed$$seed || status=1; \
	done; \
	python3 checks/drc_draws.py --def $(DRC_DEF) $(DRC_DRAWS_WITH) $(DRC_DRAW_DIRS) || status=1; \
	exit $$status

# The union of draws already run
drc-draws-report:
	python3 checks/drc_draws.py --def $(DRC_DEF) $(DRC_DRAWS_WITH) $(DRC_DRAW_DIRS)
