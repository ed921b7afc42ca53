# Hand-off folder

HANDOFF := build/handoff
HANDOFF_SIGNOFF_TILE ?= build/signoff/atn_tile
HANDOFF_SIGNOFF_UNIT ?= build/signoff/atn_unit
HANDOFF_OPENROAD := openroad -no_init -threads 1 -exit

# The tile is handed off with its sign-off views, which the unit's sign-off reads.
HANDOFF_VIEWS_atn_tile := views_signoff
HANDOFF_VIEWS_atn_unit := views

.PHONY: handoff

# $(call handoff_level,LEVEL,SIGNOFF_RUN): one level's layout, views, parasitics, constraints
# and netlist. The parasitics are those that the level's sign-off run extracted.
define handoff_level
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp build/$(1)/$(HANDOFF_VIEWS_$(1))/$(1).lef build/$(1)/$(HANDOFF_VIEWS_$(1))/$(1)_slow.lib \
	  build/$(1)/$(HANDOFF_VIEWS_$(1))/$(1)_typical.lib build/$(1)/$(HANDOFF_VIEWS_$(1))/$(1)_fast.lib $(HANDOFF)/$(1)/
	cp $(2)/parasitics/SS.spef $(HANDOFF)/$(1)/$(1)_SS.spef
	cp $(2)/parasitics/TT.spef $(HANDOFF)/$(1)/$(1)_TT.spef
	cp $(2)/parasitics/FF.spef $(HANDOFF)/$(1)/$(1)_FF.spef
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
	NETLIST_DB=build/$(1)/final.odb NETLIST_OUT=$(HANDOFF)/$(1)/$(1).v \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/$(1)_netlist.log flow/common/netlist.tcl
endef

# The unit's chains run through the tiles, so its table reads the tile's.
handoff: tile-gds tile-views-signoff unit-gds unit-views
	rm -rf $(HANDOFF)/atn_tile $(HANDOFF)/atn_unit $(HANDOFF)/logs $(HANDOFF)/MANIFEST.json
	$(call handoff_level,atn_tile,$(HANDOFF_SIGNOFF_TILE))
	CHAIN_DB=build/atn_tile/final.odb CHAIN_OUT=$(HANDOFF)/atn_tile/atn_tile_chains.txt \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/atn_tile_chains.log scripts/chain_table.tcl
	$(call handoff_level,atn_unit,$(HANDOFF_SIGNOFF_UNIT))
	CHAIN_DB=build/atn_unit/final.odb CHAIN_OUT=$(HANDOFF)/atn_unit/atn_unit_chains.txt \
	  CHAIN_MACRO_TABLE=$(HANDOFF)/atn_tile/atn_tile_chains.txt \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/atn_unit_chains.log scripts/chain_table.tcl
	cp signoff/atn_unit_bumps.toml $(HANDOFF)/atn_unit/
	$(PYTHON_EXE) scripts/handoff_manifest.py --handoff $(HANDOFF) \
	  --signoff-tile $(HANDOFF_SIGNOFF_TILE) --signoff-unit $(HANDOFF_SIGNOFF_UNIT)
