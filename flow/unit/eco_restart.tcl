# atn_unit change stage started again after DRT-1231 (see flow/unit/eco_route.tcl):
# the repaired database, the listed cells' nets taken up, the route and the renames

source flow/unit/eco_route.tcl
set unit_build build/atn_unit
if {[info exists ::env(UNIT_BUILD)]} {
  set unit_build $::env(UNIT_BUILD)
}
read_db $unit_build/11_eco_repaired.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The incremental global route saved its guides with the repaired database; a
# net to route without them would be routed without a plan.
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided} {
  error "unit: $unguided unrouted nets of the repaired database have no global route guides"
}

set cells [eco_access_cells $unit_build/11_eco_access.txt]
if {![llength $cells]} {
  error "unit: the change stage starts again with no cell listed in 11_eco_access.txt"
}
set taken [take_up_cells $cells]
puts "unit: [llength $cells] cells named by DRT-1231 before, $taken of their nets taken up ahead of the route"
set violations [eco_route $unit_build/reports/11_eco_drc.rpt $unit_build/11_eco_access.txt \
  $unit_build/11_eco_restart]
if {$violations} {
  write_db $unit_build/11_eco_failed.odb
  error "unit: $violations violations after the change stage's detailed route"
}
puts "unit: non-default rule back on [eco_restore_ndrs $unit_build/11_eco_ndr.txt] clock nets"
eco_rename
write_db $unit_build/11_eco.odb
puts "unit: wrote 11_eco.odb"
