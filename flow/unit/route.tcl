# atn_unit clock balance, repair and second detailed route

source flow/unit/corners.tcl
source flow/unit/clock.tcl
source flow/unit/reroute.tcl
source flow/unit/eco_route.tcl
source flow/unit/budgets.tcl
read_db $unit_build/10_route_first.odb
read_unit_corners
set ::clock_tree_built 1
unit_corner_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $unit_build/reports
file delete {*}[glob -nocomplain $unit_build/reports/10_route_second*_drc.rpt*]

# The stage times the tiles on their sign-off views (the make file sets
# UNIT_TILE_LIB), which carry no port loads, since the extraction below
# carries the unit's own wires.

# route on M2 to M7, the clock from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7

# Extract the first route in a session of its own, because extraction drops
# the router's patches from the database that it reads.
set ::env(UNIT_EXTRACT_DB) $unit_build/10_route_first.odb
set ::env(UNIT_EXTRACT_SPEF) $unit_build/10_route_first.spef
exec openroad -no_init -threads 4 -exit -log $unit_build/logs/10_route_extract.log flow/unit/extract.tcl \
  >@ stdout 2>@ stderr
# Estimate every net from the placement first and then read the extracted
# wires over the estimates, so that a net that repair adds or changes gets a
# placement estimate instead of no wire at all. In r13, read without estimates,
# repair split the result net row_sin[129] with a buffer that it read as
# unloaded, and the net still had a 347 ps slew after the second route.
estimate_parasitics -placement
read_spef -corner slow $unit_build/10_route_first.spef
read_spef -corner fast $unit_build/10_route_first.spef
unit_extracted_budgets
report_unit_timing 10_route_first
report_check_types -max_slew -max_capacitance -violators

# Every change below happens inside one incremental global route, so that
# the global router routes again each net whose pins change and saves its
# guides with the database for the second route.
global_route -start_incremental

# 1. The tiles' clock. The global-route stage balances the tiles' taps against
#    the registers on global routes, and after detailed routing the tiles came
#    40 to 64 ps after the registers (run r14, averaged over SS and FF). That
#    lateness raised the hold that the tiles' bc_ inputs need (FF hold -37.2
#    ps on r14's route with the sign-off views, run r17) and the
#    clock-to-output of their test_scan_out ports. Here the global-route
#    stage's delay buffers come out, and the registers' tree gets buffers
#    ahead of its root while the tiles still come more than 6 ps after them.
#    On r14's route this took FF hold to +2.3 ps before any hold buffer (r17).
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

# Buffers ahead of the registers' tree, at the delay of the first one there,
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
set clock_buffers {}
for {set added 0} {$added < $register_added} {incr added} {
  set name clk_core_register_delay_route$added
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
  lappend clock_buffers $name
  set first $buffer
}

# Time the changed nets on placement estimates and every other net on the
# extraction: estimate everything, then read the extraction without the
# changed nets.
set dropped [spef_without $unit_build/10_route_first.spef $unit_build/10_route_kept.spef $extracted_nets]
if {$dropped != [dict size $extracted_nets]} {
  error "unit: [dict size $extracted_nets] extracted nets changed, but $dropped of them were found in the extraction"
}
puts "unit: [dict keys $extracted_nets] timed on placement estimates"
estimate_parasitics -placement
read_spef -corner slow $unit_build/10_route_kept.spef
read_spef -corner fast $unit_build/10_route_kept.spef
unit_extracted_budgets
measure_registers $registers
foreach row {0 1 2 3} {
  puts [format "unit: tap %d, tiles %.1f ps before the registers after the change" $row [tile_gap $row]]
}
report_unit_timing 10_route_clock

# 2. Repair on the extraction. Slews and loads keep a fifth in hand and setup
#    10 ps, because the second route changes some wires again. Hold is
#    repaired to zero first and then to 10 ps, which covers the 4 to 6 ps that
#    flat timing reads worse than the unit alone and the second route's
#    changes. In one pass to 15 ps, repair spent its buffer cap above zero and
#    left -6.1 ps at FF (run r13). Hold buffers go only where setup keeps 30
#    ps beyond the hold fix: in r13, with no estimate for the nets that repair
#    added, two hold buffers on prob_ready read as 56 ps with a 0.5 fF net,
#    got a 39 um wire in the second route and left setup at -17.8 ps into
#    prob_data.
#    The port budgets count from the register that the extraction puts
#    nearest the mean, as in sign-off, and setup and hold repair see the
#    core inputs' max budgets as flat timing counts them
#    (flow/unit/budgets.tcl). In r28, with the budgets of the tree without
#    wires, this stage put the hold buffer u_collector/hold8759 (20.2 ps at
#    SS) on the path from prob_ready into prob_data[11], which then met by
#    31.1 ps in the unit and missed by 2.7 ps flat.
set before [note_cells]
repair_design -slew_margin 20 -cap_margin 20
unit_flat_budgets 1
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_iterations 200 -skip_last_gasp -verbose
foreach margin {0 10} {
  if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 30 -max_buffer_percent 10 -verbose} message]} {
    puts "unit: hold repair to $margin ps stopped: $message"
  }
}
unit_flat_budgets 0
report_unit_timing 10_route_repaired

# Legalize what changed, take the wires off every net that changed, and route
# those nets globally and then in detail.
set changed [legalize_changed $before $clock_buffers]

# The second route starts from the saved first route, as the change stage's
# does, so the nets whose wire ends on a pin's shape at a routing grid line
# come off too (flow/unit/eco_route.tcl). Routes from a saved database with
# nothing taken up stopped on DRT-1231 in r16, r17 and r23. The change stage
# has taken those nets up since r24 and routed clean each time.
set edge_nets [grid_edge_contact_nets $unit_build/reports/10_route_grid_contacts.rpt]
puts "unit: [llength $edge_nets] nets end on a pin's shape at a routing grid line, taken up ahead of the route"
set nets [unroute_changed $before [concat [dict keys $changed_nets] $edge_nets]]
puts "unit: [llength $changed] cells added, resized or moved, $nets nets to route again"
global_route -end_incremental -congestion_report_file $unit_build/reports/10_route_repair_congestion.rpt

# Detailed route of a database with changes. The router can stop with DRT-1231
# on a pin that lost its access point, on a cell that did not change (runs r16
# and r17: a scan flop's SE pin, in the route's third iteration). Then the wires
# of every net of that cell come off too and the route starts again, at most
# three times; a trial on r14's route ended clean that way (run r17). The pin is
# read from the router's own messages, which the error leaves out. Each attempt
# writes its markers after each iteration from iteration 1 on, to files named
# by the prefix, the attempt and the iteration (prefix_drc.rpt-3.rpt,
# prefix_retry1_drc.rpt-3.rpt), and prints each iteration's violations and
# times. Returns the number of violations left.
proc route_changed {label prefix} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    set drc_report [expr {$attempt ? "${prefix}_retry${attempt}_drc.rpt" : "${prefix}_drc.rpt"}]
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1} message]
    set text [utl::teeStringEnd]

    # each iteration's violations and times
    set iteration ""
    foreach line [split $text "\n"] {
      if {[regexp {Start (\d+)\w* (.*) iteration\.} $line -> iteration kind]} {
        set violations ?
      } elseif {$iteration ne ""} {
        regexp {Number of violations = (\d+)\.} $line -> violations
        if {[regexp {cpu time = (\S+), elapsed time = (\S+),} $line -> cpu elapsed]} {
          puts "unit: $label route, attempt $attempt, iteration $iteration ($kind), $violations violations, $elapsed elapsed, $cpu CPU"
          set iteration ""
        }
      }
    }

    if {!$failed} {
      puts "unit: $label detailed route took [expr {[clock seconds] - $start}] s"
      break
    }
    puts "unit: $label detailed route stopped after [expr {[clock seconds] - $start}] s: $message"
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error "unit: $label detailed route failed: $message"
    }
    set named [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have} $text]
    if {![llength $named]} {
      error "unit: $label detailed route stopped with DRT-1231, and the router named no pin"
    }
    # Every pin that the router named, since its threads can each name one
    # before it stops (run r20: two SE pins of scan flops).
    set taken 0
    foreach {line pin} $named {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "unit: DRT-1231 names $pin, whose cell is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr taken
        }
      }
      puts "unit: DRT-1231 on $pin, wires taken off the nets of [$inst getName]"
    }
    if {!$taken} {
      error "unit: DRT-1231 on [join [lmap {line pin} $named {set pin}] {, }], whose nets have no wire to take off"
    }
    puts "unit: wires taken off $taken nets, routing again"
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "unit: $violations violations left"
  return $violations
}

# The second route runs with the clock nets' non-default rule taken off, as
# the change stage's does (flow/unit/eco_route.tcl): with the rule on, r23's
# second route spent 11.5 and 12.0 minutes in its first two iterations for
# 1,621 changed nets, and the change stage's route in r24, 4.6 minutes each
# for 2,873 nets once the rule was off (r23's, with the rule on: 13.1 for its
# first). The clock nets that the balance above changed are then drawn with
# the kit's spacing, not the rule's.
puts "unit: [eco_clear_ndrs $unit_build/10_route_ndr.txt] clock nets routed without their non-default rule"
set violations [route_changed second $unit_build/reports/10_route_second]
puts "unit: non-default rule back on [eco_restore_ndrs $unit_build/10_route_ndr.txt] clock nets"

# Keep a failed route apart, so that make never takes it for the stage's result.
if {$violations} {
  write_db $unit_build/10_route_failed.odb
  error "unit: $violations violations after detailed routing"
}
write_db $unit_build/10_route.odb
puts "unit: wrote 10_route.odb"
