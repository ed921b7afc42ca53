# atn_tile flow

include flow/common/orfs.mk
include flow/tile/rtl.mk

TILE_BUILD := build/atn_tile
# Thread counts are pinned, because a stage repeats exactly only at the same count:
# these are the counts of the runs that the README's figures come from.
TILE_THREADS ?= 4
TILE_ROUTE_THREADS ?= 6
TILE_OPENROAD := openroad -no_init -threads $(TILE_THREADS) -exit
TILE_STAMP := flow/common/stamp.sh
PYTHON_EXE ?= python3
TILE_FUNC_SDC := constraints/atn_tile_func.sdc
TILE_SHIFT_SDC := constraints/atn_tile_shift.sdc

# stage inputs, hashed by content
TILE_synth_INPUTS := $(TILE_RTL) flow/tile/config.mk flow/tile/rtl.mk flow/common/synth.mk flow/common/orfs.mk $(TILE_FUNC_SDC)
TILE_floorplan_INPUTS := flow/tile/floorplan.tcl flow/common/kit.tcl $(TILE_BUILD)/synth.v
TILE_pins_INPUTS := flow/tile/pins.tcl $(TILE_BUILD)/2_floorplan.odb
TILE_taps_INPUTS := flow/tile/taps.tcl $(TILE_BUILD)/3_pins.odb
TILE_pdn_INPUTS := flow/tile/pdn.tcl $(TILE_BUILD)/4_taps.odb
TILE_scan_INPUTS := flow/tile/scan.tcl flow/common/scan.tcl $(TILE_BUILD)/5_pdn.odb
TILE_place_INPUTS := flow/tile/place.tcl flow/common/kit.tcl flow/common/scan.tcl $(TILE_FUNC_SDC) $(TILE_BUILD)/6_scan.odb
TILE_cts_INPUTS := flow/tile/cts.tcl flow/common/scan_order.tcl flow/tile/corners.tcl flow/common/kit.tcl $(TILE_FUNC_SDC) $(TILE_BUILD)/7_place.odb
TILE_groute_INPUTS := flow/tile/groute.tcl flow/tile/corners.tcl flow/common/kit.tcl $(TILE_FUNC_SDC) $(TILE_BUILD)/8_cts.odb
TILE_route_INPUTS := flow/tile/route.tcl $(TILE_BUILD)/9_groute.odb
TILE_finish_INPUTS := flow/tile/finish.tcl flow/tile/corners.tcl flow/common/kit.tcl $(TILE_FUNC_SDC) $(TILE_BUILD)/10_route.odb
TILE_gds_INPUTS := flow/tile/gds.py $(TILE_BUILD)/final.def
TILE_views_INPUTS := flow/tile/views.tcl flow/common/kit.tcl $(TILE_FUNC_SDC) $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef
TILE_views_signoff_INPUTS := $(TILE_views_INPUTS)
TILE_views_placed_INPUTS := flow/tile/views.tcl flow/common/kit.tcl $(TILE_FUNC_SDC) $(TILE_BUILD)/7_place.odb
TILE_ci_INPUTS := flow/tile/ci.tcl flow/common/kit.tcl $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(TILE_BUILD)/7_place.odb

.PHONY: tile-synth tile-floorplan tile-pins tile-taps tile-pdn tile-scan tile-place tile-views tile-views-signoff tile-views-placed tile-ci
.PHONY: tile-cts tile-groute tile-route tile-final tile-gds
.PHONY: tile-floorplan-check floorplan-check FORCE
FORCE:

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pins: $(TILE_BUILD)/3_pins.odb
tile-taps: $(TILE_BUILD)/4_taps.odb
tile-pdn: $(TILE_BUILD)/5_pdn.odb
tile-scan: $(TILE_BUILD)/6_scan.odb
tile-place: $(TILE_BUILD)/7_place.odb
tile-cts: $(TILE_BUILD)/8_cts.odb
tile-groute: $(TILE_BUILD)/9_groute.odb
tile-route: $(TILE_BUILD)/10_route.odb
tile-final: $(TILE_BUILD)/final.odb
tile-gds: $(TILE_BUILD)/final.gds
tile-views-placed: $(TILE_BUILD)/views_placed/atn_tile.lef $(TILE_BUILD)/views_placed/atn_tile_slow.lib $(TILE_BUILD)/views_placed/atn_tile_typical.lib $(TILE_BUILD)/views_placed/atn_tile_fast.lib
tile-views: $(TILE_BUILD)/views/atn_tile.lef $(TILE_BUILD)/views/atn_tile_slow.lib $(TILE_BUILD)/views/atn_tile_typical.lib $(TILE_BUILD)/views/atn_tile_fast.lib
tile-views-signoff: $(TILE_BUILD)/views_signoff/atn_tile.lef $(TILE_BUILD)/views_signoff/atn_tile_slow.lib $(TILE_BUILD)/views_signoff/atn_tile_typical.lib $(TILE_BUILD)/views_signoff/atn_tile_fast.lib
tile-ci: $(TILE_BUILD)/ci.pass
floorplan-check: tile-floorplan-check

# A stamp is rewritten only when the content of a stage's inputs changes, so a stage is
# redone on a change of content and never on a change of date alone.
define tile_stamp
$(TILE_BUILD)/stamps/$(1).sha256: $(TILE_$(1)_INPUTS) FORCE
	@$(TILE_STAMP) $$@ $(TILE_$(1)_INPUTS)
endef
$(foreach stage,synth floorplan pins taps pdn scan place cts groute route finish gds views views_signoff views_placed ci,$(eval $(call tile_stamp,$(stage))))

# synthesis
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/stamps/synth.sha256
	@echo "tile: synthesis"
	$(call orfs_synth,flow/tile/config.mk,$(TILE_BUILD)/orfs,atn_tile)
	cp $(TILE_BUILD)/orfs/results/asap7/atn_tile/base/1_2_yosys.v $@
	cp $(TILE_BUILD)/orfs/reports/asap7/atn_tile/base/synth_stat.txt $(TILE_BUILD)/synth_stat.txt

# own stages, each from the database before it, on THREADS threads unless a third argument
# gives the count
define tile_stage
$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/stamps/$(2).sha256
	@echo "tile: $(2)"
	@mkdir -p $(TILE_BUILD)/logs
	@start=$$$$(date +%s); \
	openroad -no_init -threads $(or $(3),$(TILE_THREADS)) -exit -log $(TILE_BUILD)/logs/$(1).log flow/tile/$(2).tcl && \
	echo "$(2) $(or $(3),$(TILE_THREADS)) threads $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TILE_BUILD)/logs/stage_times.txt
endef
$(eval $(call tile_stage,2_floorplan,floorplan))
$(eval $(call tile_stage,3_pins,pins))
$(eval $(call tile_stage,4_taps,taps))
$(eval $(call tile_stage,5_pdn,pdn))
$(eval $(call tile_stage,6_scan,scan))
$(eval $(call tile_stage,7_place,place))
$(eval $(call tile_stage,8_cts,cts))
$(eval $(call tile_stage,9_groute,groute))
$(eval $(call tile_stage,10_route,route,$(TILE_ROUTE_THREADS)))
$(eval $(call tile_stage,final,finish))

# the finish stage writes the DEF and the parasitics beside the final database
$(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb ;

# stream out with the platform's layer map, each cell an instance of the kit's layout
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/stamps/gds.sha256
	@echo "tile: gds"
	$(PYTHON_EXE) flow/tile/gds.py

# Write each corner's timing view in a session of its own, so that the fast view does not
# take the slow corner's clock-to-output. The views of the placed tile serve only the unit's
# early checks in CI.
$(TILE_BUILD)/views/atn_tile.lef $(TILE_BUILD)/views/atn_tile_slow.lib $(TILE_BUILD)/views/atn_tile_typical.lib $(TILE_BUILD)/views/atn_tile_fast.lib &: $(TILE_BUILD)/stamps/views.sha256
	@echo "tile: views"
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/views
	$(foreach corner,slow typical fast,TILE_VIEW_STAGE=routed TILE_VIEW_CORNER=$(corner) QT_QPA_PLATFORM=offscreen $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/11_views_$(corner).log flow/tile/views.tcl &&) true

# The sign-off views, without the ports' loads, for the unit's change stage, its sign-off and
# the hand-off
$(TILE_BUILD)/views_signoff/atn_tile.lef $(TILE_BUILD)/views_signoff/atn_tile_slow.lib $(TILE_BUILD)/views_signoff/atn_tile_typical.lib $(TILE_BUILD)/views_signoff/atn_tile_fast.lib &: $(TILE_BUILD)/stamps/views_signoff.sha256
	@echo "tile: sign-off views"
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/views_signoff
	$(foreach corner,slow typical fast,TILE_VIEW_STAGE=signoff TILE_VIEW_CORNER=$(corner) QT_QPA_PLATFORM=offscreen $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/11_views_signoff_$(corner).log flow/tile/views.tcl &&) true

$(TILE_BUILD)/views_placed/atn_tile.lef $(TILE_BUILD)/views_placed/atn_tile_slow.lib $(TILE_BUILD)/views_placed/atn_tile_typical.lib $(TILE_BUILD)/views_placed/atn_tile_fast.lib &: $(TILE_BUILD)/stamps/views_placed.sha256
	@echo "tile: placed views"
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/views_placed
	$(foreach corner,slow typical fast,TILE_VIEW_STAGE=placed TILE_VIEW_CORNER=$(corner) QT_QPA_PLATFORM=offscreen $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/8_views_$(corner).log flow/tile/views.tcl &&) true

# CI: synthesis through placement, then the constraint, macro and supply checks
$(TILE_BUILD)/ci.pass: $(TILE_BUILD)/stamps/ci.sha256
	@echo "tile: ci checks"
	@rm -f $@
	TILE_CI_MODE=func $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/ci_func.log flow/tile/ci.tcl
	TILE_CI_MODE=shift $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/ci_shift.log flow/tile/ci.tcl
	@touch $@

tile-floorplan-check: $(TILE_BUILD)/7_place.odb
	$(TILE_OPENROAD) scripts/check_floorplan.tcl
