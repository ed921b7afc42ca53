# atn_unit views for integration

source flow/common/kit.tcl
set corner $::env(UNIT_VIEW_CORNER)
set views build/atn_unit/views
read_db build/atn_unit/final.odb
read_kit_liberty [dict get {slow SS typical TT fast FF} $corner]
read_liberty $kit_dir/lib/NLDM/fakeram7_2048x39.lib
read_liberty [regsub {_slow\.lib$} $::env(UNIT_TILE_LIB) _$corner.lib]
file mkdir $views

# Time the views without the driving cell, because write_timing_model counts the
# clock port's driver into every arc, and without the ports' loads, which it adds to
# the inputs' pin capacitance and to the outputs' arcs, while the integrator's own
# extraction carries those wires.
set file [open constraints/atn_unit_func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
if {![regsub -all -line {^set_load .*$} $constraints {} constraints]} {
  error "views: no set_load in constraints/atn_unit_func.sdc to take out"
}
set file [open $views/atn_unit_views.sdc w]
puts $file $constraints
close $file

# time the routed unit with its tree and extracted wires
read_spef build/atn_unit/final.spef
set ::clock_tree_built 1
read_sdc $views/atn_unit_views.sdc
write_timing_model -library_name atn_unit_$corner -cell_name atn_unit $views/atn_unit_$corner.lib
puts "views: $views/atn_unit_$corner.lib"
if {$corner ne "slow"} {
  exit
}

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/atn_unit.lef
puts "views: $views/atn_unit.lef"
