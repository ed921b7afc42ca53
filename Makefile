# Nettle-ATN build

SIGNOFF ?= signoff
SHELL := /bin/bash

# The kit and flow scripts read these from the environment: give them the
# machine's defaults where the caller's environment leaves them out.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

# Parallel jobs of each signoff run in CI's checks; a smaller machine passes fewer
CHECK_JOBS ?= 4

.PHONY: all ci bench bench-unit bench-tile early early-tile early-unit signoff signoff-tile signoff-unit signoff-scripts handoff

all: ci

include flow/tile.mk
include flow/unit.mk
include tests/tests.mk
include tests/scan.mk
include tests/latency.mk
include flow/flat.mk
include flow/final_checks.mk
include flow/power_report.mk
include flow/handoff.mk

# Function checks of each level, coverage and mutants included
bench: bench-unit bench-tile

bench-unit:
	$(SIGNOFF) run signoff/atn_unit.toml --only lock,design,bench,coverage,mutants -j $(CHECK_JOBS) --out build/signoff/atn_unit.bench

bench-tile:
	$(SIGNOFF) run signoff/atn_tile.toml --only lock,design,bench,coverage,mutants -j $(CHECK_JOBS) --out build/signoff/atn_tile.bench

# Constraints and taps of each level before routing
early: early-tile early-unit

early-tile: $(TILE_BUILD)/7_place.odb
	$(SIGNOFF) run signoff/atn_tile.toml --early $(TILE_BUILD)/7_place.odb -j $(CHECK_JOBS) --out build/signoff/atn_tile.early

# The unit's early run takes the placed tile's views, so that it needs no routed tile.
early-unit: $(UNIT_BUILD)/synth.v tile-views-placed
	$(SIGNOFF) run signoff/atn_unit.toml --early $(UNIT_BUILD)/synth.v -D tile_views=build/atn_tile/views_placed -j $(CHECK_JOBS) --out build/signoff/atn_unit.early

# Everything that CI runs on a landing
# The flush in CI runs on the placed tile.
scan-flush-tile: $(TILE_BUILD)/7_place.odb

ci: tile-ci tile-floorplan-check early scan-flush-tile bench model-check own-tests latency-broken ir-sum-broken

# Whole sign-off: both levels from a clean checkout to GDS, the command at each level, then
# the project's own scripts on the final databases. It takes hours, so CI leaves it out.
# Each level's run takes its own core count, so that the tile's run can share the
# machine with the unit's route under make -j2; SIGNOFF_RUN_FLAGS=--record writes
# the figures to runs/signoff.csv.
TILE_SIGNOFF_JOBS ?= 6
UNIT_SIGNOFF_JOBS ?= 6
SIGNOFF_RUN_FLAGS ?=

signoff: signoff-tile signoff-unit signoff-scripts

signoff-tile: tile-gds tile-views tile-views-signoff
	$(SIGNOFF) run signoff/atn_tile.toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) --out build/signoff/atn_tile

signoff-unit: signoff-tile unit-gds unit-views
	$(SIGNOFF) run signoff/atn_unit.toml -j $(UNIT_SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) --out build/signoff/atn_unit

signoff-scripts: signoff-unit
	@failed=""; \
	$(MAKE) scan-flush SCAN_TILE_DB=build/atn_tile/final.odb SCAN_UNIT_DB=build/atn_unit/final.odb || failed="$$failed scan-flush"; \
	for check in reset-x-test latency-test flat-timing vt-share ir-sum clock-report; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	TILE_DB=build/atn_tile/final.odb $(TILE_OPENROAD) scripts/check_floorplan.tcl || failed="$$failed tile-floorplan"; \
	UNIT_DB=build/atn_unit/final.odb $(UNIT_OPENROAD) scripts/check_floorplan_unit.tcl || failed="$$failed unit-floorplan"; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-scripts: PASS"
