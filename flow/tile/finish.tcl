# atn_tile fill and final database

source flow/common/kit.tcl
source flow/tile/corners.tcl
read_db build/atn_tile/10_route.odb
read_tile_corners
set block [ord::get_db_block]

# cells and area ahead of the fill
set cells 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "finish: %d cells, %.1f um2, %.1f%% of the core" $cells [expr {$cell_area / $dbu2}] \
  [expr {100 * $cell_area / $core_area}]]

# Fill every row with plain fillers around the taps. Decap cells stay out, because their
# metal could meet the routed wires after routing.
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
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set placed_area [expr {$placed_area + double([$box getDX]) * [$box getDY]}]
}
puts [format "finish: rows %.2f%% filled" [expr {100 * $placed_area / $row_area}]]
if {$placed_area != $row_area} {
  error "finish: rows are not filled"
}

# Write the database and its DEF ahead of extraction, which drops the router's patches.
write_db build/atn_tile/final.odb
write_def build/atn_tile/final.def

# extract once and annotate each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/atn_tile/final.spef
read_spef -corner slow build/atn_tile/final.spef
read_spef -corner fast build/atn_tile/final.spef

# Read the constraints only now, so that the port delays count from the mean clock arrival
# with the extracted wires.
set ::clock_tree_built 1
read_sdc constraints/atn_tile_func.sdc
report_tile_timing final
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
