# atn_unit clock tree

source flow/unit/corners.tcl
source flow/unit/geometry.tcl
read_db $unit_build/7_place.odb
read_unit_corners
unit_corner_setup
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Take the tiles' and the SRAM's clock pins off the net while the registers'
# tree is built. The builder would put them on a macro tree of their own,
# the SRAM far ahead of the registers that it talks to.
set sram [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram7_2048x39" ? $inst : [continue]}}] 0]
set sram_clock [$sram findITerm clk]
$sram_clock disconnect
set clock_net [[$block findBTerm clk_core] getNet]
set tile_clocks {}
foreach row {0 1 2 3 4 5 6 7} {
  set pin [[$block findInst u_tile$row] findITerm clk_core]
  $pin disconnect
  lappend tile_clocks $pin
}
puts "unit: tile and SRAM clock pins taken off clk_core"

# Build one tree over every register and clock gate of each clock. The
# builder gives each gate's registers a tree of their own and balances it
# against the free registers, so gated and ungated registers a micron apart
# see the same clock.
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/unit/clock.tcl

set registers [core_registers]
measure_registers $registers
puts [format "unit: clk_core tree over %d registers, mean arrival %.1f ps at SS and %.1f ps at FF" \
  [llength $registers] $register_mean(slow) $register_mean(fast)]

read_tile_trees

# trunk geometry from the tiles' clock pins
set geometry [unit_geometry]
set trunk_x [expr {([dict get $geometry spine_x0] + [dict get $geometry sram_x]) / 2.0}]
set tap_y {}
foreach row {0 1 2 3} {
  set box [[lindex $tile_clocks $row] getBBox]
  lappend tap_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set north_y [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2.0}]
set south_y [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2.0}]
set center_y [expr {($north_y + $south_y) / 2.0}]
set root_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 2.0}]
set repeater_y [expr {($root_y + $center_y) / 2.0}]

proc add_trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_core_trunk_$name]
  set net [odb::dbNet_create $block clk_core_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Build the tiles' trunk down the spine as a balanced binary tree from the
# port, each row's two tiles on one tap.
set root_net [add_trunk_buffer root $clock_net $trunk_x $root_y]
set repeater_net [add_trunk_buffer repeater $root_net $trunk_x $repeater_y]
set center_net [add_trunk_buffer center $repeater_net $trunk_x $center_y]
set north_net [add_trunk_buffer north $center_net $trunk_x $north_y]
set south_net [add_trunk_buffer south $center_net $trunk_x $south_y]
foreach row {0 1 2 3} branch [list $north_net $north_net $south_net $south_net] {
  set tap_net [add_trunk_buffer tap$row $branch $trunk_x [lindex $tap_y $row]]
  [lindex $tile_clocks $row] connect $tap_net
  [lindex $tile_clocks [expr {$row + 4}]] connect $tap_net
}
estimate_parasitics -placement

# Delay whichever side is early. If even the earliest tile row comes after the
# registers, the registers' tree gets buffers ahead of its root first.
set register_root [lindex [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst clk_core_trunk_root] ? $iterm : [continue]}}] 0]
set register_root_pin [get_pins [[$register_root getInst] getName]/[[$register_root getMTerm] getName]]
set added 0
while {$added < 40} {
  set late [tcl::mathfunc::min {*}[lmap row {0 1 2 3} {tile_gap $row}]]
  if {$late >= -6.0} break
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $register_root_pin \
    -buffer_name clk_core_register_delay$added -net_name clk_core_register_delay$added
  set driver [[[sta::sta_to_db_pin $register_root_pin] getNet] getFirstOutput]
  set register_root_pin [get_pins [[$driver getInst] getName]/A]
  incr added
  estimate_parasitics -placement
  measure_registers $registers
}
puts [format "unit: %d buffers ahead of the registers' tree, mean arrival %.1f ps at SS and %.1f ps at FF" \
  $added $register_mean(slow) $register_mean(fast)]

foreach row {0 1 2 3} {
  delay_tile_row $row 40 "" -placement
}

# Hang the SRAM on the clock net of the register nearest its clock pin.
set pin_box [$sram_clock getBBox]
set best ""
set best_distance 1e12
foreach pin $registers {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best $inst
  }
}
$sram_clock connect [[$best findITerm CLK] getNet]
puts [format "unit: SRAM clock on [[[$best findITerm CLK] getNet] getName], from [$best getName] %.1f um away" \
  [ord::dbu_to_microns $best_distance]]

# Restitch each chain along the tree that now exists. The placement stage
# stitched by location, so a shift link often joined registers under
# different gates and leaf buffers, and in r26 4,148 of the unit's hold
# buffers served scan inputs. Each chain keeps its flops, so its length and
# its end driver's polarity stay as stitched.
source flow/common/scan_order.tcl
set chains {}
for {set chain 32} {$chain < 44} {incr chain} {
  lappend chains test_scan_in\[$chain\]
}
lassign [scan_order_chains $chains {clk_core clk_reg}] crossings_before crossings_after
puts "unit: scan links across clock nets, $crossings_before before the order and $crossings_after after"
estimate_parasitics -placement
repair_design

# legalize the clock buffers
estimate_parasitics -placement
detailed_placement
report_unit_timing 8_cts_built

# Read the constraints again now that the tree exists, so that every port
# delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
unit_corner_setup
estimate_parasitics -placement

# Setup, then hold at both corners, each with 10 ps in hand for the routes.
# Setup repair works on the worst tenth of the failing endpoints only, because
# it stalls on the output prob_valid and would otherwise pass over every
# endpoint without gain. Hold repair stops with an error at its buffer cap,
# which must not end the stage.
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_iterations 200 -skip_last_gasp -verbose
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -verbose} message]} {
  puts "unit: hold repair stopped: $message"
}

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_unit_timing 8_cts
report_clock_skew -digits 1
report_clock_latency -digits 1 > $unit_build/reports/8_cts_latency.rpt

write_db $unit_build/8_cts.odb
puts "unit: wrote 8_cts.odb"
