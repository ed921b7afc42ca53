# atn_unit fill and final database

source flow/unit/corners.tcl
source flow/unit/budgets.tcl
read_db $unit_build/11_eco.odb
read_unit_corners
set ::clock_tree_built 1
unit_corner_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill the spine's rows with plain fillers around the taps. Decap cells stay
# out, because their metal could meet the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# check that the rows are full
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set placed_area 0
set blocks {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $box
    continue
  }
  set placed_area [expr {$placed_area + double([$box getDX]) * [$box getDY]}]
}

# leave out the rows' area under the tiles and the SRAM
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach box $blocks {
    set width [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
    set height [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area - double($width) * $height}]
    }
  }
}
puts [format "unit: rows %.2f%% filled" [expr {100 * $placed_area / $row_area}]]
if {$placed_area != $row_area} {
  error "unit: rows are not filled"
}

# Write the database and its DEF ahead of extraction, which drops the router's patches.
write_db $unit_build/final.odb
write_def $unit_build/final.def
puts "unit: wrote final.odb and final.def"

# extract once and annotate each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $unit_build/final.spef
read_spef -corner slow $unit_build/final.spef
read_spef -corner fast $unit_build/final.spef
unit_extracted_budgets
report_unit_timing final
report_clock_skew -digits 1
report_clock_latency -digits 1 > $unit_build/reports/final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
