# atn_unit power grid

source flow/unit/setup.tcl
unit_read_stage 4_taps.odb

set geometry [unit_geometry]
set strap_pitch [dict get $geometry strap_pitch]
set strap_offset [dict get $geometry strap_offset]
set channel_half [expr {[dict get $geometry channel] / 2}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the spine's rows feed the M7 straps through via stacks. The rows
# draw little current, so no straps are needed between M2 and M7, and M3 to M6
# stay free for the wiring between the spine and the tile edges.
define_pdn_grid -name unit -voltage_domains CORE -pins M9
add_pdn_stripe -grid unit -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# spine M7 straps, at the tiles' pitch from the die's west edge
set m7_width 0.544
add_pdn_stripe -grid unit -layer M7 -width $m7_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2 - $m7_width}] -starts_with POWER

# Straps of 1 um and wider need 1 um of spacing, so a 2 um VDD and VSS pair
# repeats every 6 um on M8 and M9.
add_pdn_stripe -grid unit -layer M8 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 1.5 -starts_with POWER
add_pdn_stripe -grid unit -layer M9 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 1.5 -starts_with POWER

# V6 cuts need 45 nm of spacing and V8 arrays a wider pitch than pdngen's own,
# so these connections set their cut pitch. The stacks from the rails to the
# spine's M7 straps take at most two cuts a layer: seven made 0.5 um pads on M3 to M6
# at every rail, which closed the tracks above the cells under each strap and
# held the detailed router for over an hour on one pin there (run r10).
add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid unit -layers {M7 M8}
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each tile gets its own M7 straps, placed from its own edge and symmetric about
# its centre line, so that both columns see the same landings on the tile's M6 straps.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells atn_tile -halo [list 0 $channel_half 0 $channel_half]
add_pdn_stripe -grid tile -layer M7 -width $m7_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2 - $m7_width}] -starts_with POWER
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tile -layers {M7 M8}

# SRAM: its M4 supply pins run across its width, under the M7 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_2048x39
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch {0.078 0.078}

pdngen

# Two more VDD straps over each tile, 1.08 um either side of its centre line,
# each a copy of the tile grid's VDD strap nearest the centre line with its V6
# and V7 cuts, shifted. Sign-off feeds each tile's current into the middle of
# each M6 supply pin, on the centre line, where a VSS strap lands; VDD's
# nearest landings were 4.32 um away on a minimum-width M6 strap, and that
# length made up most of the unit's 1.80% VDD drop in run r14. pdngen places a
# macro grid's straps only at one pitch, so the two are copied here.
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
set m7 [[ord::get_db_tech] findLayer M7]
set shift [ord::microns_to_dbu 1.08]
set straps 0
set cuts 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "atn_tile"} continue
  set box [$tile getBBox]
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
    error "unit: no VDD strap 4.32 um from [$tile getName]'s centre line"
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
if {$straps != 16} {
  error "unit: $straps VDD straps added over the tiles, not 16"
}
puts "unit: $straps VDD straps added over the tiles, $cuts via arrays"

unit_write_stage 5_pdn.odb
