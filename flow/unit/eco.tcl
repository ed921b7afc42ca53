# atn_unit change stage on the routed database

# Three changes on the routed database, each measured on the route's own
# extraction, then one incremental detailed route:
#
# 1. The tiles' clock. The global-route stage balances the tiles' taps against
#    the registers on global routes, and after detailed routing the tiles came
#    40 to 64 ps after the registers (run r14, averaged over SS and FF). That
#    lateness raised the hold that the tiles' bc_ inputs need and the
#    clock-to-output of their test_scan_out ports. Here the global-route
#    stage's delay buffers come out, and the registers' tree gets buffers
#    ahead of its root while the tiles still come more than 6 ps after them.
# 2. VDD landings at each tile's centre line. Sign-off feeds each tile's
#    current into the middle of each M6 supply pin, where a VSS strap lands;
#    VDD's nearest landings were 4.32 um away on a minimum-width M6 strap, and
#    that length made up most of the unit's 1.80% VDD drop in r14. Two VDD
#    straps 1.08 um either side of the centre line shorten it to 1.08 um.
# 3. Repair of slews, setup and hold on the extraction, as the route stage
#    does it, and a detailed route of every net that changed.

source flow/unit/corners.tcl
source flow/unit/clock.tcl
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
report_unit_timing 11_eco_input

# Every change below happens inside one incremental global route, so that
# the global router routes again each net whose pins change.
global_route -start_incremental

read_tile_trees
set registers [core_registers]
measure_registers $registers
foreach row {0 1 2 3} {
  puts [format "unit: tap %d, tiles %.1f ps before the registers on the extraction" $row [tile_gap $row]]
}

# Average of the SS and FF delay from a cell's input to its output
proc cell_delay {inst} {
  set total 0.0
  foreach corner {slow fast} {
    set total [expr {$total + [clock_arrival [get_pins $inst/Y] $corner] - [clock_arrival [get_pins $inst/A] $corner]}]
  }
  return [expr {$total / 2.0}]
}

# Each row's chain of global-route delay buffers and what it adds
set chains {}
foreach row {0 1 2 3} {
  set chain {}
  set delay 0.0
  foreach inst [$block getInsts] {
    if {[string match clk_core_tile_delay${row}_groute* [$inst getName]]} {
      lappend chain $inst
      set delay [expr {$delay + [cell_delay [$inst getName]]}]
    }
  }
  dict set chains $row $chain
  set gap_after($row) [expr {[tile_gap $row] + $delay}]
  puts [format "unit: tap %d, %d global-route delay buffers of %.1f ps; tiles %.1f ps before the registers without them" \
    $row [llength $chain] $delay $gap_after($row)]
}

# Buffers ahead of the registers' tree, at the delay of the last one there,
# while the latest row would still come more than 6 ps after the registers
set register_delays [lsort [lmap inst [$block getInsts] {
  expr {[string match clk_core_register_delay* [$inst getName]] ? [$inst getName] : [continue]}}]]
if {![llength $register_delays]} {
  error "unit: no buffer ahead of the registers' tree"
}
set register_step [cell_delay [lindex $register_delays 0]]
set register_added 0
while {$register_added < 4} {
  set late [tcl::mathfunc::min {*}[lmap row {0 1 2 3} {expr {$gap_after($row) + $register_added * $register_step}}]]
  if {$late >= -6.0} break
  incr register_added
}
puts [format "unit: %d buffers of %.1f ps to go ahead of the registers' tree" $register_added $register_step]

# Take the delay buffers out: each buffer's loads move to its input net.
set changed_nets {}
set extracted_nets {}
foreach row {0 1 2 3} {
  foreach inst [dict get $chains $row] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    dict set changed_nets [$input getName] 1
    dict unset changed_nets [$output getName]
    dict unset extracted_nets [$output getName]
    dict set extracted_nets [$input getName] 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Put the registers' buffers on the clock port, ahead of the first one there.
set port_net [[$block findBTerm clk_core] getNet]
set first ""
foreach iterm [$port_net getITerms] {
  if {[string match clk_core_register_delay* [[$iterm getInst] getName]]} {
    set first [$iterm getInst]
  }
}
if {$register_added > 0 && $first eq ""} {
  error "unit: no register delay buffer on the clock port"
}
for {set added 0} {$added < $register_added} {incr added} {
  set name clk_core_register_delay_eco$added
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set input [$first findITerm A]
  $input disconnect
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $input connect $net
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
  dict set changed_nets [$port_net getName] 1
  dict set extracted_nets [$port_net getName] 1
  dict set changed_nets $name 1
  set first $buffer
}

# Time the changed nets on placement estimates and every other net on the
# extraction: estimate everything, then read the extraction without the
# changed nets.
proc spef_without {source target names} {
  set drop {}
  set in [open $source]
  set out [open $target w]
  set map {}
  set skipping 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $names [string map {\\ {}} $name]]} {
        dict set drop $index 1
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set skipping [dict exists $drop $index]
    } elseif {$skipping && $line eq "*END"} {
      set skipping 0
      continue
    }
    if {!$skipping} {
      puts $out $line
    }
  }
  close $in
  close $out
  return [dict size $drop]
}
set dropped [spef_without $unit_build/11_eco_input.spef $unit_build/11_eco_kept.spef $extracted_nets]
if {$dropped != [dict size $extracted_nets]} {
  error "unit: [dict size $extracted_nets] extracted nets changed, but $dropped of them were found in the extraction"
}
puts "unit: [dict keys $extracted_nets] timed on placement estimates"
estimate_parasitics -placement
read_spef -corner slow $unit_build/11_eco_kept.spef
read_spef -corner fast $unit_build/11_eco_kept.spef
measure_registers $registers
foreach row {0 1 2 3} {
  puts [format "unit: tap %d, tiles %.1f ps before the registers after the change" $row [tile_gap $row]]
}
report_unit_timing 11_eco_clock

# Two VDD straps over each tile, 1.08 um either side of its centre line, each
# a copy of the tile's VDD strap nearest the centre line with its V6 and V7
# cuts, shifted. No signal wire runs on M7 within 1.4 um of a tile's centre
# line (run r14).
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
set m7 [[ord::get_db_tech] findLayer M7]
set shift [ord::microns_to_dbu 1.08]
set straps 0
set cuts 0
foreach tile {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_tile$tile] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set reference ""
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $m7 || [$sbox getWireShapeType] ne "STRIPE"} continue
    if {[$sbox yMax] < [$box yMin] || [$sbox yMin] > [$box yMax]} continue
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    if {$reference eq "" || abs($x - $centre) < abs($reference_x - $centre)} {
      set reference $sbox
      set reference_x $x
    }
  }
  if {$reference eq "" || abs($reference_x - $centre) != [ord::microns_to_dbu 4.32]} {
    error "unit: no VDD strap 4.32 um from u_tile$tile's centre line"
  }
  set y0 [$reference yMin]
  set y1 [$reference yMax]
  set copies {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      lassign [$sbox getViaXY] x y
    } else {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    }
    if {$x == $reference_x && $y >= $y0 && $y <= $y1} {
      lappend copies $sbox
    }
  }
  foreach new_x [list [expr {$centre - $shift}] [expr {$centre + $shift}]] {
    set dx [expr {$new_x - $reference_x}]
    foreach sbox $copies {
      set type [$sbox getWireShapeType]
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        odb::dbSBox_create $swire [$sbox getBlockVia] [expr {$x + $dx}] $y $type
        incr cuts
      } else {
        odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $dx}] [$sbox yMin] \
          [expr {[$sbox xMax] + $dx}] [$sbox yMax] $type
      }
    }
    incr straps
  }
}
puts "unit: $straps VDD straps added over the tiles, $cuts via arrays"

# Note every cell's master and place, so that the nets of what repair adds,
# resizes or moves can be routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extraction, with the route stage's margins: slews and loads a
# fifth, setup 10 ps, hold to zero and then to 10 ps where setup keeps 30 ps
# beyond the fix.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_iterations 200 -skip_last_gasp -verbose
foreach margin {0 10} {
  if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 30 -max_buffer_percent 10 -verbose} message]} {
    puts "unit: hold repair to $margin ps stopped: $message"
  }
}
report_unit_timing 11_eco_repaired

# Legalize the new and changed cells only, with every other cell locked, so
# that its wires stay valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      || [string match clk_core_register_delay_eco* $name]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Keep a free site on each side of every new or changed cell. In run r16 the
# router stopped with DRT-1231 on a scan flop's SE pin beside the new cells,
# whose access point it no longer found.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net of a changed or moved cell and every net that
# the clock change touched, and route them again.
set nets {}
foreach name [dict keys $changed_nets] {
  dict set nets $name [$block findNet $name]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "unit: [llength $changed] cells added, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $unit_build/reports/11_eco_congestion.rpt
# Should the router still lose a pin's access point, route every net again
# from its global guides, which takes about as long as the route stage's first
# route.
set route_start [clock seconds]
if {[catch {detailed_route -output_drc $unit_build/reports/11_eco_drc.rpt -drc_report_iter_step 10 -verbose 1} message]} {
  puts "unit: change stage's detailed route stopped after [expr {[clock seconds] - $route_start}] s: $message"
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "unit: wires taken off all $rerouted nets, routing again from the guides"
  set route_start [clock seconds]
  detailed_route -output_drc $unit_build/reports/11_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
}
puts "unit: change stage's detailed route took [expr {[clock seconds] - $route_start}] s"

# count what the router left
set file [open $unit_build/reports/11_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "unit: $violations violations left"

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

# Keep a failed route apart, so that make never takes it for the stage's result.
if {$violations} {
  write_db $unit_build/11_eco_failed.odb
  error "unit: $violations violations after the change stage's detailed route"
}
write_db $unit_build/11_eco.odb
puts "unit: wrote 11_eco.odb"
