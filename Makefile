# Nettle-ATN build

SIGNOFF ?= signoff
SHELL := /bin/bash

.PHONY: all ci bench bench-unit bench-tile early early-tile early-unit signoff

all: ci

include flow/tile.mk
include flow/unit.mk
include tests/tests.mk
include tests/scan.mk

# Function checks of each level, mutants included
bench: bench-unit bench-tile

bench-unit:
	$(SIGNOFF) run signoff/atn_unit.toml --only lock,design,bench,mutants -j 6 --out build/signoff/atn_unit.bench

bench-tile:
	$(SIGNOFF) run signoff/atn_tile.toml --only lock,design,bench,mutants -j 4 --out build/signoff/atn_tile.bench

# Constraints and taps of each level before routing
early: early-tile early-unit

early-tile: $(TILE_BUILD)/7_place.odb
	$(SIGNOFF) run signoff/atn_tile.toml --early $(TILE_BUILD)/7_place.odb -j 4 --out build/signoff/atn_tile.early

# The unit's early run takes the placed tile's views, so that it needs no routed tile.
early-unit: $(UNIT_BUILD)/synth.v tile-views-placed
	$(SIGNOFF) run signoff/atn_unit.toml --early $(UNIT_BUILD)/synth.v -D tile_views=build/atn_tile/views_placed -j 4 --out build/signoff/atn_unit.early

# Everything that CI runs on a landing
# The flush in CI runs on the placed tile.
scan-flush-tile: $(TILE_BUILD)/7_place.odb

ci: tile-ci tile-floorplan-check early scan-flush-tile bench model-check own-tests
