# atn_unit flow

include flow/common/orfs.mk

UNIT_BUILD := build/atn_unit
# Thread counts are pinned, because a stage repeats exactly only at the same count.
# The two route stages and the change stage, the flow's longest, take 12 of the machine's 15 cores,
# since nothing else of the flow runs beside them.
UNIT_THREADS ?= 8
UNIT_ROUTE_THREADS ?= 12
UNIT_OPENROAD := openroad -no_init -threads $(UNIT_THREADS) -exit
UNIT_STAMP := flow/common/stamp.sh
UNIT_FUNC_SDC := constraints/atn_unit_func.sdc
UNIT_TCL := flow/unit/setup.tcl flow/unit/geometry.tcl flow/common/kit.tcl
UNIT_RTL ?= $(sort $(wildcard rtl/*.sv))
UNIT_TILE_LEF ?= build/atn_tile/views/atn_tile.lef
UNIT_TILE_LIB ?= build/atn_tile/views/atn_tile_slow.lib
# The route and change stages, fill and the unit's views time the tile on its sign-off
# views, which carry no port loads, since from the first route on the unit's extraction
# carries the wires; the stages up to global routing take the routed views.
UNIT_SIGNOFF_TILE_LIB ?= build/atn_tile/views_signoff/atn_tile_slow.lib
PYTHON_EXE ?= python3
export UNIT_TILE_LEF UNIT_TILE_LIB

# stage inputs, hashed by content
UNIT_synth_INPUTS := $(UNIT_RTL) flow/unit/config.mk flow/common/synth.mk flow/common/orfs.mk $(UNIT_FUNC_SDC)
UNIT_floorplan_INPUTS := flow/unit/floorplan.tcl $(UNIT_TCL) $(UNIT_FUNC_SDC) $(UNIT_BUILD)/synth.v \
  $(UNIT_TILE_LEF) $(UNIT_TILE_LIB)
UNIT_macros_INPUTS := flow/unit/macros.tcl $(UNIT_TCL) $(UNIT_BUILD)/1_floorplan.odb
UNIT_pins_INPUTS := flow/unit/pins.tcl $(UNIT_TCL) $(UNIT_BUILD)/2_macros.odb
UNIT_taps_INPUTS := flow/unit/taps.tcl $(UNIT_TCL) $(UNIT_BUILD)/3_pins.odb
UNIT_pdn_INPUTS := flow/unit/pdn.tcl $(UNIT_TCL) $(UNIT_BUILD)/4_taps.odb
UNIT_scan_INPUTS := flow/unit/scan.tcl $(UNIT_TCL) $(UNIT_BUILD)/5_pdn.odb
UNIT_place_INPUTS := flow/unit/place.tcl $(UNIT_TCL) flow/common/scan.tcl $(UNIT_FUNC_SDC) $(UNIT_TILE_LIB) \
  $(UNIT_BUILD)/6_scan.odb
UNIT_CORNER_TCL := flow/unit/corners.tcl flow/common/kit.tcl
UNIT_TILE_LIBS := $(UNIT_TILE_LIB) $(UNIT_TILE_LIB:_slow.lib=_fast.lib)
UNIT_SIGNOFF_TILE_LIBS := $(UNIT_SIGNOFF_TILE_LIB) $(UNIT_SIGNOFF_TILE_LIB:_slow.lib=_fast.lib)
UNIT_cts_INPUTS := flow/unit/cts.tcl flow/unit/geometry.tcl flow/unit/clock.tcl flow/common/scan_order.tcl $(UNIT_CORNER_TCL) $(UNIT_FUNC_SDC) $(UNIT_TILE_LIBS) \
  $(UNIT_BUILD)/7_place.odb
UNIT_groute_INPUTS := flow/unit/groute.tcl $(UNIT_CORNER_TCL) $(UNIT_FUNC_SDC) $(UNIT_BUILD)/8_cts.odb
UNIT_route_first_INPUTS := flow/unit/route_first.tcl $(UNIT_BUILD)/9_groute.odb
UNIT_route_INPUTS := flow/unit/route.tcl flow/unit/budgets.tcl flow/unit/eco_route.tcl flow/unit/clock.tcl flow/unit/reroute.tcl flow/unit/extract.tcl \
  $(UNIT_CORNER_TCL) $(UNIT_FUNC_SDC) $(UNIT_SIGNOFF_TILE_LIBS) $(UNIT_BUILD)/10_route_first.odb
UNIT_eco_INPUTS := flow/unit/eco.tcl flow/unit/budgets.tcl flow/unit/eco_route.tcl flow/unit/eco_restart.tcl flow/unit/clock.tcl flow/unit/reroute.tcl flow/unit/extract.tcl \
  $(UNIT_CORNER_TCL) $(UNIT_FUNC_SDC) $(UNIT_SIGNOFF_TILE_LIBS) $(UNIT_BUILD)/10_route.odb
UNIT_finish_INPUTS := flow/unit/finish.tcl flow/unit/budgets.tcl $(UNIT_CORNER_TCL) $(UNIT_FUNC_SDC) $(UNIT_SIGNOFF_TILE_LIBS) \
  $(UNIT_BUILD)/11_eco.odb
UNIT_gds_INPUTS := flow/unit/gds.py $(UNIT_BUILD)/final.def $(wildcard build/atn_tile/final.gds)
UNIT_views_INPUTS := flow/unit/views.tcl flow/common/kit.tcl $(UNIT_FUNC_SDC) $(UNIT_SIGNOFF_TILE_LIBS) \
  $(UNIT_SIGNOFF_TILE_LIB:_slow.lib=_typical.lib) $(UNIT_BUILD)/final.odb $(UNIT_BUILD)/final.spef

.PHONY: unit-synth unit-floorplan unit-macros unit-pins unit-taps unit-pdn unit-scan unit-place unit-bumps
.PHONY: unit-cts unit-groute unit-route-first unit-route unit-eco unit-final unit-gds unit-views
.PHONY: unit-floorplan-check FORCE
FORCE:

unit-synth: $(UNIT_BUILD)/synth.v
unit-floorplan: $(UNIT_BUILD)/1_floorplan.odb
unit-macros: $(UNIT_BUILD)/2_macros.odb
unit-pins: $(UNIT_BUILD)/3_pins.odb
unit-taps: $(UNIT_BUILD)/4_taps.odb
unit-pdn: $(UNIT_BUILD)/5_pdn.odb
unit-scan: $(UNIT_BUILD)/6_scan.odb
unit-place: $(UNIT_BUILD)/7_place.odb $(UNIT_BUILD)/7_place.png
unit-bumps: signoff/atn_unit_bumps.toml
unit-cts: $(UNIT_BUILD)/8_cts.odb
unit-groute: $(UNIT_BUILD)/9_groute.odb
unit-route-first: $(UNIT_BUILD)/10_route_first.odb
unit-route: $(UNIT_BUILD)/10_route.odb
unit-eco: $(UNIT_BUILD)/11_eco.odb
unit-final: $(UNIT_BUILD)/final.odb
unit-gds: $(UNIT_BUILD)/final.gds $(UNIT_BUILD)/atn_unit_routed.png
unit-views: $(UNIT_BUILD)/views/atn_unit.lef $(UNIT_BUILD)/views/atn_unit_slow.lib $(UNIT_BUILD)/views/atn_unit_typical.lib $(UNIT_BUILD)/views/atn_unit_fast.lib
unit-floorplan-check: $(UNIT_BUILD)/7_place.odb
	$(UNIT_OPENROAD) scripts/check_floorplan_unit.tcl

# A stamp is rewritten only when the content of a stage's inputs changes.
define unit_stamp
$(UNIT_BUILD)/stamps/$(1).sha256: $(UNIT_$(1)_INPUTS) FORCE
	@$(UNIT_STAMP) $$@ $(UNIT_$(1)_INPUTS)
endef
$(foreach stage,synth floorplan macros pins taps pdn scan place cts groute route_first route eco finish gds views,$(eval $(call unit_stamp,$(stage))))

# synthesis, the tile as a black box
$(UNIT_BUILD)/synth.v: export UNIT_RTL_FILES = $(abspath $(UNIT_RTL))
$(UNIT_BUILD)/synth.v: $(UNIT_BUILD)/stamps/synth.sha256
	@echo "unit: synthesis"
	$(call orfs_synth,$(CURDIR)/flow/unit/config.mk,$(CURDIR)/$(UNIT_BUILD)/orfs,atn_unit)
	@# Yosys writes the black box's local parameters onto each tile instance,
	@# which the timer's Verilog reader rejects. They change nothing, so they go.
	awk '/^ *atn_tile #\($$/ {skip = 1; next} \
	  skip && /^ *\) u_tile/ {sub(/^ *\) /, "  atn_tile "); skip = 0} !skip' \
	  $(UNIT_BUILD)/orfs/results/asap7/atn_unit/base/1_2_yosys.v > $@
	cp $(UNIT_BUILD)/orfs/reports/asap7/atn_unit/base/synth_stat.txt $(UNIT_BUILD)/synth_stat.txt

# own stages, each from the database before it, on THREADS threads unless a
# third argument gives the count, with the environment of a fourth
define unit_stage
$(UNIT_BUILD)/$(1).odb: $(UNIT_BUILD)/stamps/$(2).sha256
	@echo "unit: $(2)"
	@mkdir -p $(UNIT_BUILD)/logs
	@start=$$$$(date +%s); \
	$(4) openroad -no_init -threads $(or $(3),$(UNIT_THREADS)) -exit -log $(UNIT_BUILD)/logs/$(1).log flow/unit/$(2).tcl && \
	echo "$(2) $(or $(3),$(UNIT_THREADS)) threads $$$$(( $$$$(date +%s) - start )) s" | tee -a $(UNIT_BUILD)/logs/stage_times.txt
endef
$(eval $(call unit_stage,1_floorplan,floorplan))
$(eval $(call unit_stage,2_macros,macros))
$(eval $(call unit_stage,3_pins,pins))
$(eval $(call unit_stage,4_taps,taps))
$(eval $(call unit_stage,5_pdn,pdn))
$(eval $(call unit_stage,6_scan,scan))
$(eval $(call unit_stage,7_place,place))
$(eval $(call unit_stage,8_cts,cts))
$(eval $(call unit_stage,9_groute,groute))
# The first detailed route is a stage of its own, so that a stop in the
# second one starts again from its database.
$(eval $(call unit_stage,10_route_first,route_first,$(UNIT_ROUTE_THREADS)))
$(eval $(call unit_stage,10_route,route,$(UNIT_ROUTE_THREADS),UNIT_TILE_LIB=$(UNIT_SIGNOFF_TILE_LIB)))
# The change stage. When its route stops on DRT-1231 it leaves the marker 11_eco_restart,
# the named cells in 11_eco_access.txt and its repaired database, and a new session routes
# again from that database with those cells' nets taken up ahead (flow/unit/eco_route.tcl),
# at most UNIT_ECO_RESTARTS times.
UNIT_ECO_RESTARTS ?= 4
$(UNIT_BUILD)/11_eco.odb: $(UNIT_BUILD)/stamps/eco.sha256
	@echo "unit: eco"
	@mkdir -p $(UNIT_BUILD)/logs
	@rm -f $@ $(UNIT_BUILD)/11_eco_restart $(UNIT_BUILD)/11_eco_access.txt $(UNIT_BUILD)/11_eco_repaired.odb $(UNIT_BUILD)/11_eco_ndr.txt \
	  $(UNIT_BUILD)/logs/11_eco_restart_*.log
	@start=$$(date +%s); \
	UNIT_TILE_LIB=$(UNIT_SIGNOFF_TILE_LIB) openroad -no_init -threads $(UNIT_ROUTE_THREADS) -exit \
	  -log $(UNIT_BUILD)/logs/11_eco.log flow/unit/eco.tcl || test -f $(UNIT_BUILD)/11_eco_restart || exit 1; \
	attempt=0; \
	while [ -f $(UNIT_BUILD)/11_eco_restart ]; do \
	  attempt=$$((attempt + 1)); \
	  if [ $$attempt -gt $(UNIT_ECO_RESTARTS) ]; then \
	    echo "unit: the change stage's route stopped on DRT-1231 after $(UNIT_ECO_RESTARTS) restarts"; exit 1; \
	  fi; \
	  echo "unit: eco restart $$attempt after $$(cat $(UNIT_BUILD)/11_eco_restart)"; \
	  rm -f $(UNIT_BUILD)/11_eco_restart; \
	  openroad -no_init -threads $(UNIT_ROUTE_THREADS) -exit -log $(UNIT_BUILD)/logs/11_eco_restart_$$attempt.log \
	    flow/unit/eco_restart.tcl || test -f $(UNIT_BUILD)/11_eco_restart || exit 1; \
	done; \
	test -f $@ || { echo "unit: the change stage wrote no 11_eco.odb"; exit 1; }; \
	echo "eco $(UNIT_ROUTE_THREADS) threads $$(( $$(date +%s) - start )) s, $$attempt restarts" | tee -a $(UNIT_BUILD)/logs/stage_times.txt
$(eval $(call unit_stage,final,finish,,UNIT_TILE_LIB=$(UNIT_SIGNOFF_TILE_LIB)))

# the finish stage writes the DEF and the parasitics beside the final database
$(UNIT_BUILD)/final.def $(UNIT_BUILD)/final.spef: $(UNIT_BUILD)/final.odb ;

# Write each corner's timing view in a session of its own, so that the fast view does not
# take the slow corner's clock-to-output.
$(UNIT_BUILD)/views/atn_unit.lef $(UNIT_BUILD)/views/atn_unit_slow.lib $(UNIT_BUILD)/views/atn_unit_typical.lib $(UNIT_BUILD)/views/atn_unit_fast.lib &: $(UNIT_BUILD)/stamps/views.sha256
	@echo "unit: views"
	@mkdir -p $(UNIT_BUILD)/logs $(UNIT_BUILD)/views
	$(foreach corner,slow typical fast,UNIT_VIEW_CORNER=$(corner) UNIT_TILE_LIB=$(UNIT_SIGNOFF_TILE_LIB) $(UNIT_OPENROAD) -log $(UNIT_BUILD)/logs/11_views_$(corner).log flow/unit/views.tcl &&) true

# stream out with the platform's layer map, the tile's and the kit's layouts as instances
$(UNIT_BUILD)/final.gds: $(UNIT_BUILD)/stamps/gds.sha256
	@echo "unit: gds"
	$(PYTHON_EXE) flow/unit/gds.py

# picture of the placed unit
$(UNIT_BUILD)/7_place.png: $(UNIT_BUILD)/7_place.odb flow/unit/snapshot.py
	$(PYTHON_EXE) flow/unit/snapshot.py $(UNIT_BUILD)/7_place.def $@ --layers M7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef --lef $(UNIT_TILE_LEF)

# picture of the routed unit
$(UNIT_BUILD)/atn_unit_routed.png: $(UNIT_BUILD)/final.def flow/unit/snapshot.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/unit/snapshot.py $(UNIT_BUILD)/final.def $@ \
	  --layers M2,M3,M4,M5,M6,M7 \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef --lef $(UNIT_TILE_LEF)

# bump map for sign-off, generated from the grid
signoff/atn_unit_bumps.toml: $(UNIT_BUILD)/5_pdn.odb scripts/gen_bump_map.tcl
	$(UNIT_OPENROAD) scripts/gen_bump_map.tcl
