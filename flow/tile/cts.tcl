# atn_tile clock tree

source flow/common/kit.tcl
source flow/tile/corners.tcl
read_db build/atn_tile/7_place.odb
read_tile_corners
set_kit_dont_use
read_sdc constraints/atn_tile_func.sdc
set_kit_wire_rc
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Rename the scan input buffers and their nets without brackets, because the SPEF reader
# cannot find an instance whose name has a bus index in its middle.
foreach index {0 1 2 3} {
  [$block findInst "test_scan_in\[$index\]_buffer"] rename test_scan_in_${index}_buffer
  [$block findNet "test_scan_in\[$index\]_buffered"] rename test_scan_in_${index}_buffered
}

# Buffer the scan enable tree, which drives every scan flop and clock gate. Case analysis holds
# the enable in both modes, which hides its load from repair_design, so it is lifted here.
unset_case_analysis [get_ports test_scan_enable]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_scan_enable]
detailed_placement

# Build the tree from clk_core out of BUFx4 to BUFx12. The builder gives the clock gates a
# tree of their own and balances it against the free registers with delay buffers. Dummy
# loads stay off, because with two corners loaded the builder finds no layout for its dummy
# inverter (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Restitch each chain along the tree. The scan stage stitched by location
# before placement, so a shift link often joined registers under different
# leaf buffers, and hold repair buffered 950 scan and data endpoints here
# (1,142 buffers). Each chain keeps its flops, length and end polarity.
source flow/common/scan_order.tcl
lassign [scan_order_chains {test_scan_in[0] test_scan_in[1] test_scan_in[2] test_scan_in[3]} clk_core] \
  crossings_before crossings_after
puts "tile: scan links across clock nets, $crossings_before before the order and $crossings_after after"
estimate_parasitics -placement
repair_design

# legalize the clock buffers
detailed_placement

# Read the constraints again now that the tree exists, so that every port delay counts from
# the registers' mean clock arrival. The wires are estimated first, because the register
# nearest the mean is chosen as the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/atn_tile_func.sdc

# setup, then hold at both corners
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tile_timing 8_cts
report_clock_skew -digits 1
report_clock_latency -digits 1 > build/atn_tile/reports/8_cts_latency.rpt

write_db build/atn_tile/8_cts.odb
