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
read_db $unit_build/10_route.odb
read_unit_corners
set ::clock_tree_built 1
unit_corner_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# write_timing_model leaves the SDC's derates out, so the tiles' check arcs
# hold nominal delays. Inside the tile, flat timing derates the clock path to
# the input register by 1.05 and the data path to it by 0.95, so the same hold
# check reads about 5.7% more: on bc_sin[38] at FF the view gives 131.0 ps
# and the tile, timed alone with its derates, 138.5 ps (the tile's final
# database and SPEF at commit 300f241). Setup is the other way round (-109.8
# ps in the view, about -102 ps derated). The change stage repairs against
# the tiles' check arcs derated by those ratios, so that what it repairs is
# what flat timing reads. A positive setup arc (at most +9.7 ps, SS) is made
# up to 0.7 ps shorter by the same factor.
set tile_cells [get_lib_cells -quiet */atn_tile]
if {[llength $tile_cells] != 2} {
  error "unit: expected the tile's slow and fast views, found [llength $tile_cells]"
}
set_timing_derate -cell_check -early 1.06 $tile_cells
set_timing_derate -cell_check -late 0.93 $tile_cells
puts "unit: the tiles' hold arcs derated by 1.06 and their setup arcs by 0.93"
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
report_unit_timing 11_eco_input

# the tiles' clock against the registers', as a figure
read_tile_trees
measure_registers [core_registers]
foreach row {0 1 2 3} {
  puts [format "unit: tap %d, tiles %.1f ps before the registers on the extraction" $row [tile_gap $row]]
}

# what misses
set misses {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0.0} {
    lappend misses "$corner setup"
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0.0} {
    lappend misses "$corner hold"
  }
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
  # Repair on the extraction with the route stage's margins, and route the
  # changed nets again.
  puts "unit: misses on the extraction: [join $misses {, }]"
  global_route -start_incremental
  set before [note_cells]
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 10 -repair_tns 10 -max_iterations 200 -skip_last_gasp -verbose
  foreach margin {0 10} {
    if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 30 -max_buffer_percent 10 -verbose} message]} {
      puts "unit: hold repair to $margin ps stopped: $message"
    }
  }
  report_unit_timing 11_eco_repaired
  set changed [legalize_changed $before {}]

  # The router named these two scan flops' SE pins in DRT-1231 in every change
  # stage route since r16, although neither cell changed, and the retry in the
  # same session after the error stalled at 721 violations in r21. Their nets
  # come off ahead of the route, as in r17's trial that routed clean.
  set access_nets {}
  foreach name {
    {u_reg_file/score_scale_q\[1\]$_SDFFE_PN0P_}
    {u_collector/g_record\[1\].g_word\[4\].word_q\[14\]$_DFF_P_}
  } {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "unit: no cell $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend access_nets [$net getName]
      }
    }
  }
  puts "unit: [llength $access_nets] nets of the two scan flops taken up ahead of the route"
  set nets [unroute_changed $before [lsort -unique $access_nets]]
  puts "unit: [llength $changed] cells added, resized or moved, $nets nets to route again"
  global_route -end_incremental -congestion_report_file $unit_build/reports/11_eco_congestion.rpt
  set violations [route_changed "change stage's" $unit_build/reports/11_eco_drc.rpt]
  if {$violations} {
    write_db $unit_build/11_eco_failed.odb
    error "unit: $violations violations after the change stage's detailed route"
  }
}

# Take the bus index out of every net and instance name that carries it ahead
# of a suffix: test_scan_in[37]_buffered becomes test_scan_in_37_buffered.
# Extraction writes such a name with escaped brackets, and the timer then
# finds no net of that name.
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\](_[A-Za-z0-9_]+)$} $name -> base index suffix]} {
    set new_name ${base}_${index}${suffix}
    if {![$object rename $new_name]} {
      error "unit: could not rename $name to $new_name"
    }
    incr renamed
  }
}
puts "unit: $renamed names lost their bus index"

# A cell that shares its name with a net stops a Verilog reader: the place
# stage named the clock gates' enable buffer after the net that it drives,
# test_scan_enable_gates, and gate-level simulation of r13's netlist failed on
# it. Such a cell takes the suffix _buffer, or _cell if it is no buffer.
set clashes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set master [[$inst getMaster] getName]
  set suffix [expr {[string match BUF* $master] ? "_buffer" : "_cell"}]
  if {[$block findInst $name$suffix] ne "NULL" || [$block findNet $name$suffix] ne "NULL"} {
    error "unit: $name$suffix is taken"
  }
  if {![$inst rename $name$suffix]} {
    error "unit: could not rename $name to $name$suffix"
  }
  incr clashes
}
puts "unit: $clashes cells renamed apart from the net of their name"

write_db $unit_build/11_eco.odb
puts "unit: wrote 11_eco.odb"
