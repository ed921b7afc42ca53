# atn_tile views for the unit

source flow/common/kit.tcl
set corner $::env(TILE_VIEW_CORNER)
set stage $::env(TILE_VIEW_STAGE)
set views [dict get {routed build/atn_tile/views signoff build/atn_tile/views_signoff placed build/atn_tile/views_placed} $stage]
read_db [dict get {routed build/atn_tile/final.odb signoff build/atn_tile/final.odb placed build/atn_tile/7_place.odb} $stage]
read_kit_liberty [dict get {slow SS typical TT fast FF} $corner]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $views

# Time the views from the functional constraints without the driving cell, because
# write_timing_model counts the clock port's driver into every arc.
set file [open constraints/atn_tile_func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints

# The sign-off views leave out the ports' loads too. write_timing_model adds an
# input's load to its pin capacitance (20.64 fF on each bc_ input for 0.64 fF
# of its own) and an output's load to its arcs (about 39 ps on a 40 fF
# output), while the unit's extraction already carries those wires. The
# routed views keep them, because the unit's stages up to routing were run on
# them.
if {$stage eq "signoff"} {
  regsub -all -line {^set_load .*$} $constraints {} constraints
}
set file [open $views/atn_tile_views.sdc w]
puts $file $constraints
close $file

# Time the routed tile with its clock tree and extracted wires. The placed tile, whose
# views serve only the unit's early checks, has estimated wires and an ideal clock.
if {$stage ne "placed"} {
  read_spef build/atn_tile/final.spef
  set ::clock_tree_built 1
} else {
  set_kit_wire_rc
  estimate_parasitics -placement
}
read_sdc $views/atn_tile_views.sdc
write_timing_model -library_name atn_tile_$corner -cell_name atn_tile $views/atn_tile_$corner.lib
puts "views: $views/atn_tile_$corner.lib"
if {$corner ne "slow"} {
  exit
}

# Drop the tile's own guards on the reserved M6 tracks, which would close them in the abstract.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $views/atn_tile_blocked.lef

# Open every reserved M6 track in the abstract, with the 0.032 um spacing that a wire on it
# needs on both sides, because write_abstract_lef can only block a layer whole.
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set strips ""
for {set y 0.064} {$y < $height} {set y [expr {$y + 0.192}]} {
  set top [expr {min($height, $y + 0.096)}]
  append strips [format "     RECT  0 %.3f %.3f %.3f ;\n" $y $width $top]
}
set file [open $views/atn_tile_blocked.lef]
set abstract [read $file]
close $file
if {![regsub {(\n    LAYER M6 ;\n)     RECT [^\n]*\n} $abstract "\\1$strips" abstract]} {
  error "views: no M6 obstruction in the abstract"
}
set file [open $views/atn_tile.lef w]
puts -nonewline $file $abstract
close $file
file delete $views/atn_tile_blocked.lef
puts "views: $views/atn_tile.lef, M6 open on every third track"

# picture of the tile, without the grid
if {$stage eq "signoff"} {
  exit
}
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/atn_tile/atn_tile_$stage.png
puts "views: build/atn_tile/atn_tile_$stage.png"
