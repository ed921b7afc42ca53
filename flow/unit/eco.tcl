# atn_unit change stage on the routed database

# The route stage balances the tiles' clock and repairs slews, setup and hold
# on its first route's extraction before its second route. This stage takes
# what is left: it extracts the routed database, times it on the tiles'
# sign-off views, and only where a slew, a load, setup or hold misses does it
# repair and route the changed nets again. It then renames what a netlist
# reader would stumble on.

source flow/unit/corners.tcl
source flow/unit/clock.tcl
source flow/unit/reroute.tcl
source flow/unit/eco_route.tcl
source flow/unit/budgets.tcl
read_db $unit_build/10_route.odb
read_unit_corners
set ::clock_tree_built 1
unit_corner_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

file mkdir $unit_build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Extract the routed database in a session of its own, as the route stage does.
set ::env(UNIT_EXTRACT_DB) $unit_build/10_route.odb
set ::env(UNIT_EXTRACT_SPEF) $unit_build/11_eco_input.spef
exec openroad -no_init -threads 4 -exit -log $unit_build/logs/11_eco_extract.log flow/unit/extract.tcl \
  >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef -corner slow $unit_build/11_eco_input.spef
read_spef -corner fast $unit_build/11_eco_input.spef
unit_extracted_budgets
report_unit_timing 11_eco_input

# the tiles' clock against the registers', as a figure
read_tile_trees
measure_registers [core_registers]
foreach row {0 1 2 3} {
  puts [format "unit: tap %d, tiles %.1f ps before the registers on the extraction" $row [tile_gap $row]]
}

# Setup is repaired to 40 ps, not to the route stage's 10, on every endpoint
# under it. The port budgets count from the unit's own mean register clock
# here and from the flat layout's, the tiles' registers included, in flat
# timing. In r24 the path from prob_ready into the collector's prob_data[11]
# met by 15.8 ps here (reference 492.9 ps at SS) and missed by 4.8 ps flat
# (517.0 ps). In r28 the references were 471.5 and 503.5 ps, and the stage,
# which then repaired a tenth of the endpoints under 30 ps, left prob_ready
# into prob_data[26] at +11.5 ps here and -20.5 ps flat.
set setup_margin 40

# what misses
set misses {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $setup_margin} {
    lappend misses "$corner setup under $setup_margin ps"
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0.0} {
    lappend misses "$corner hold"
  }
}
# Drive the SRAM's clock leaf with the largest buffer. The clock tree stage
# hangs the SRAM on the nearest register's leaf, whose net then runs past the
# SRAM's pin to registers beyond it. In r28 a BUFx8 there left three clock
# pins at 64.5 to 69.0 ps at TT, over sign-off's 60 ps; a BUFx24 gives 55.6 ps.
set sram_leaf_cell BUFx24_ASAP7_75t_L
set sram [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_2048x39" ? $inst : [continue]}}] 0]
set sram_leaf ""
foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set sram_leaf [$iterm getInst]
  }
}
if {$sram_leaf eq ""} {
  error "unit: no driver on the SRAM's clock net"
}
if {[[$sram_leaf getMaster] getName] ne $sram_leaf_cell} {
  lappend misses "SRAM clock leaf [$sram_leaf getName] is a [[$sram_leaf getMaster] getName]"
}

set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
if {$slews} {
  lappend misses "$slews slews"
}
if {$loads} {
  lappend misses "$loads loads"
}

if {![llength $misses]} {
  puts "unit: nothing misses on the extraction, so nothing changes"
} else {
  # Repair on the extraction, setup to the margin above and hold and slews
  # with the route stage's margins, and route the changed nets again.
  puts "unit: misses on the extraction: [join $misses {, }]"
  global_route -start_incremental
  set before [note_cells]
  if {[[$sram_leaf getMaster] getName] ne $sram_leaf_cell} {
    puts "unit: SRAM clock leaf [$sram_leaf getName] from [[$sram_leaf getMaster] getName] to $sram_leaf_cell"
    replace_cell [$sram_leaf getName] $sram_leaf_cell

    # Read the wires again, because repair stops with EST-0104 (inconsistent
    # parasitics state) after a swap over read parasitics.
    estimate_parasitics -placement
    read_spef -corner slow $unit_build/11_eco_input.spef
    read_spef -corner fast $unit_build/11_eco_input.spef
    unit_extracted_budgets
  }
  repair_design -slew_margin 20 -cap_margin 20

  # Repair setup and hold with the core inputs' max budgets counted from
  # flat timing's reference (flow/unit/budgets.tcl). With the SDC's budgets,
  # prob_ready into prob_data[62] met here in r28 but missed by 12.6 ps flat.
  unit_flat_budgets 1
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 200 -skip_last_gasp -verbose

  # Repair hold with the tiles' check arcs derated by 1.15 instead of 1.06,
  # about 12 ps more on a 131 ps hold arc. In r28 this stage left tile7's
  # bc_sin[21] at +10.0 ps at FF on the views, and flat timing read -1.3 ps
  # on the same input.
  set tile_cells [get_lib_cells */atn_tile]
  set_timing_derate -cell_check -early 1.15 $tile_cells
  foreach margin {0 10} {
    if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 30 -max_buffer_percent 10 -verbose} message]} {
      puts "unit: hold repair to $margin ps stopped: $message"
    }
  }
  set_timing_derate -cell_check -early 1.06 $tile_cells
  unit_flat_budgets 0
  report_unit_timing 11_eco_repaired
  set changed [legalize_changed $before {}]

  set edge_nets [grid_edge_contact_nets $unit_build/reports/11_eco_grid_contacts.rpt]
  puts "unit: [llength $edge_nets] nets end on a pin's shape at a routing grid line, taken up ahead of the route"
  set nets [unroute_changed $before $edge_nets]
  puts "unit: [llength $changed] cells added, resized or moved, $nets nets to route again"
  global_route -end_incremental -congestion_report_file $unit_build/reports/11_eco_congestion.rpt
  puts "unit: [eco_clear_ndrs $unit_build/11_eco_ndr.txt] clock nets routed without their non-default rule"
  # The repaired database, from which the stage starts again in a new
  # session if the route stops on DRT-1231 (flow/unit/eco_route.tcl)
  write_db $unit_build/11_eco_repaired.odb
  set violations [eco_route $unit_build/reports/11_eco_drc.rpt $unit_build/11_eco_access.txt \
    $unit_build/11_eco_restart]
  if {$violations} {
    write_db $unit_build/11_eco_failed.odb
    error "unit: $violations violations after the change stage's detailed route"
  }
  puts "unit: non-default rule back on [eco_restore_ndrs $unit_build/11_eco_ndr.txt] clock nets"
}

eco_rename
write_db $unit_build/11_eco.odb
puts "unit: wrote 11_eco.odb"
