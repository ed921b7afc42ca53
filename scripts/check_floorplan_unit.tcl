# Unit floorplan and scan checks

set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan_unit: FAIL $message"
  incr failures
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc on_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}

set unit_db [expr {[info exists ::env(UNIT_DB)] ? $::env(UNIT_DB) : "build/atn_unit/7_place.odb"}]
puts "check_floorplan_unit: atn_unit from $unit_db"
read_db $unit_db
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# --- tiles ------------------------------------------------------------------

# West column u_tile0 to u_tile3 north to south in R0, east column u_tile4 to
# u_tile7 in MY, so that every tile's east edge, which holds its ports, faces
# the spine. Origins lie on the 8.64 um grid.
set tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst u_tile$tile]
  if {$inst eq "NULL"} {
    fail "no instance u_tile$tile"
    continue
  }
  set box [$inst getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  set want [expr {$tile < 4 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $want} {
    fail "u_tile$tile is [$inst getOrient], not $want"
  }
  if {![on_grid $x 8.64] || ![on_grid $y 8.64]} {
    fail "u_tile$tile origin ($x, $y) is off the 8.64 um grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "u_tile$tile is not fixed"
  }
  dict set tiles $tile [list $x $y [microns [$box xMax]] [microns [$box yMax]]]
}
set tile_width [expr {[lindex [dict get $tiles 0] 2] - [lindex [dict get $tiles 0] 0]}]
set spine_x0 [lindex [dict get $tiles 0] 2]
set spine_x1 [lindex [dict get $tiles 4] 0]
for {set tile 0} {$tile < 8} {incr tile} {
  lassign [dict get $tiles $tile] x0 y0 x1 y1
  set column_x [expr {$tile < 4 ? 0.0 : $spine_x1}]
  if {abs($x0 - $column_x) > 1e-6} {
    fail "u_tile$tile is not in its column"
  }
  if {$tile % 4 < 3} {
    set below [lindex [dict get $tiles [expr {$tile + 1}]] 3]
    set channel [expr {$y0 - $below}]
    if {$channel < 0 || $channel > 12.0} {
      fail "channel of $channel um below u_tile$tile"
    }
  }
}
puts [format "check_floorplan_unit: die %.2f x %.2f um, tiles %.2f um, spine %.2f um from x = %.2f" \
  $die_width $die_height $tile_width [expr {$spine_x1 - $spine_x0}] $spine_x0]

# --- SRAM -------------------------------------------------------------------

# The SRAM stands in the spine's north half in R0, so that its pin edge faces
# west into the logic column.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is [$inst getOrient], not R0"
  }
  if {[microns [$box xMin]] < $spine_x0 || [microns [$box xMax]] > $spine_x1} {
    fail "[$inst getName] is not inside the spine"
  }
  if {[microns [$box yMin]] < $die_height / 2 - 10.0} {
    fail "[$inst getName] reaches below the spine's north half"
  }
}

# --- keep-outs ----------------------------------------------------------------

# every standard cell and row lies in the spine, clear of the macros
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box xMin]] < $spine_x0 || [microns [$box xMax]] > $spine_x1} {
    fail "[$inst getName] lies outside the spine"
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
# The macros are listed once, since the final database holds some 300,000
# fillers that a scan of every instance for every row would visit again.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMin]] < $spine_x0 || [microns [$box xMax]] > $spine_x1} {
    fail "row [$row getName] leaves the spine"
  }
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      fail "row [$row getName] runs under [$inst getName]"
    }
  }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "check_floorplan_unit: %.1f um2 of cells in %.1f um2 of spine rows, %.1f%%" $cell_area $row_area $utilization]
if {$utilization > 70.0} {
  fail [format "spine utilization %.1f%% exceeds 70%%" $utilization]
}

# --- pins ---------------------------------------------------------------------

# Signal pins lie on the north or south edge over the spine: key, register,
# clock and reset pins north, probability pins south.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set side [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "side")}]
    if {$x < $spine_x0 || $x > $spine_x1 || $side eq "side"} {
      fail "pin $name is not on the north or south edge over the spine"
    }
    if {[regexp {^(key_|reg_|clk_|rst_)} $name] && $side ne "north"} {
      fail "pin $name is on the $side edge, not the north"
    }
    if {[regexp {^prob_} $name] && $side ne "south"} {
      fail "pin $name is on the $side edge, not the south"
    }
  }
}

# --- routing layers -------------------------------------------------------------

set file [open signoff/atn_unit.limits.toml]
set limits [read $file]
close $file
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> limit_supply
set tech [ord::get_db_tech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
if {$top ne $limit_layer || $bottom ne "M2"} {
  fail "routing layers are $bottom to $top, not M2 to $limit_layer"
}
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        fail "pin [$bterm getName] is above $limit_layer"
      }
    }
  }
}

# --- power grid ---------------------------------------------------------------------

# M7 straps land on every tile at the same places in the tile's own frame,
# each rail at most 18 um apart. M8 and M9 carry 2 um straps, each rail every
# 6 um, up to the limits' top supply layer.
set straps {}
set widths {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict lappend straps $net,$layer [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $limit_supply] getRoutingLevel]} {
        fail "$net has a shape on $layer, above $limit_supply"
      }
    }
  }
}
set reference {}
for {set tile 0} {$tile < 8} {incr tile} {
  lassign [dict get $tiles $tile] x0 y0 x1 y1
  set landings {}
  foreach net {VDD VSS} {
    set local {}
    foreach strap [dict get $straps $net,M7] {
      lassign $strap sx0 sy0 sx1 sy1
      set centre [expr {($sx0 + $sx1) / 2}]
      if {$centre <= $x0 || $centre >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
      lappend local [format %.3f [expr {$tile < 4 ? $centre - $x0 : $x1 - $centre}]]
    }
    set local [lsort -real -unique $local]
    set gaps [lmap a [lrange $local 0 end-1] b [lrange $local 1 end] {expr {$b - $a}}]
    if {![llength $local] || ([llength $gaps] && [tcl::mathfunc::max {*}$gaps] > 18.0)} {
      fail "$net M7 straps over u_tile$tile are more than 18 um apart: $local"
    }
    lappend landings $net $local
  }
  if {$tile == 0} {
    set reference $landings
  } elseif {$landings ne $reference} {
    fail "M7 straps over u_tile$tile differ from u_tile0's in the tile's frame"
  }
}
puts "check_floorplan_unit: M7 straps in each tile's frame: $reference"
foreach layer {M8 M9} {
  foreach net {VDD VSS} {
    set centres {}
    foreach strap [dict get $straps $net,$layer] {
      lassign $strap sx0 sy0 sx1 sy1
      set width [expr {$layer eq "M8" ? $sy1 - $sy0 : $sx1 - $sx0}]
      if {abs($width - 2.0) > 1e-6} {
        fail "$net $layer strap is $width um wide, not 2 um"
      }
      lappend centres [expr {$layer eq "M8" ? ($sy0 + $sy1) / 2 : ($sx0 + $sx1) / 2}]
    }
    set centres [lsort -real -unique $centres]
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
      if {abs($b - $a - 6.0) > 1e-6} {
        fail "$net $layer straps at $a and $b um are not 6 um apart"
        break
      }
    }
  }
}

# --- scan -------------------------------------------------------------------------

# The flop behind a reset synchronizer's scan mux, through the buffers and
# inverters that hold repair may put ahead of its D pin. Returns
# {flop inversions}, or {} at a dead end.
proc mux_data_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      return [list [$iterm getInst] 0]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set found [mux_data_flop [$output getNet] [expr {$depth + 1}]]
    if {[llength $found]} {
      return [list [lindex $found 0] [expr {[lindex $found 1] + [string match INV* [$master getName]]}]]
    }
  }
  return {}
}

# The next element of a chain from a net: a scan flop's SI, the mux in front
# of a reset synchronizer's second stage, or an output port, through buffers
# and inverters. Returns {kind object inversions}, or {} at a dead end.
proc scan_next {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI"} {
      return [list flop $inst 0]
    }
    if {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
      set found [mux_data_flop [[$inst findITerm Y] getNet] 0]
      if {[llength $found]} {
        return [list flop {*}$found]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port $bterm 0]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set found [scan_next [$output getNet] [expr {$depth + 1}]]
    if {[llength $found]} {
      return [list {*}[lrange $found 0 1] [expr {[lindex $found 2] + [string match INV* [$master getName]]}]]
    }
  }
  return {}
}

# the clock port behind a register, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm CLK]
        if {$input eq "NULL"} {
          set input [[$iterm getInst] findITerm A]
        }
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Chains 32 to 42 hold the clk_core flops and chain 43 the clk_reg flops, each
# from its scan input to its scan output, upright, with at most 1,000 flops.
set chained {}
set lengths {}
for {set chain 32} {$chain < 44} {incr chain} {
  set clock [expr {$chain < 43 ? "clk_core" : "clk_reg"}]
  set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  while 1 {
    set found [scan_next $net 0]
    if {![llength $found]} {
      fail "chain $chain breaks after $length flops"
      break
    }
    lassign $found kind next inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {[$next getName] ne "test_scan_out\[$chain\]"} {
        fail "chain $chain ends at [$next getName]"
      }
      break
    }
    set name [$next getName]
    if {[dict exists $chained $name]} {
      fail "chain $chain passes $name twice"
      break
    }
    if {[string match */meta_q* $name]} {
      fail "chain $chain passes the synchronizer first stage $name"
    }
    if {[clock_port $next] ne $clock} {
      fail "chain $chain holds $name, which is not on $clock"
    }
    dict set chained $name $chain
    incr length
    incr inversions
    set net [[$next findITerm QN] getNet]
  }
  if {$inversions % 2} {
    fail "chain $chain inverts its data"
  }
  if {$length > 1000} {
    fail "chain $chain holds $length flops"
  }
  dict set lengths $chain $length
}
set core_lengths [lmap chain [dict keys $lengths] {expr {$chain < 43 ? [dict get $lengths $chain] : [continue]}}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core chains of $core_lengths flops are not balanced"
}

# every flop but a synchronizer's first stage is on a chain
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  incr flops
  if {[string match */meta_q* $name]} continue
  if {![dict exists $chained $name]} {
    fail "$name ($master) is on no chain"
  }
}
puts "check_floorplan_unit: chains 32 to 43 of [join [dict values $lengths] {, }] flops, $flops flops in all"

# Tile chains pass straight to the tiles' own scan ports, through hold
# buffers only (eight on test_scan_in[13] in r28).
for {set tile 0} {$tile < 8} {incr tile} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set port [expr {4 * $tile + $chain}]
    foreach {outer inner} [list test_scan_in\[$port\] test_scan_in\[$chain\] test_scan_out\[$port\] test_scan_out\[$chain\]] {
      set net [[$block findBTerm $outer] getNet]
      set reached 0
      for {set depth 0} {$depth <= 32 && !$reached} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] getName] eq "u_tile$tile" && [[$iterm getMTerm] getName] eq $inner} {
            set reached 1
          } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            if {$outer eq "test_scan_in\[$port\]" && [$iterm isInputSignal]} {
              set next [[[$iterm getInst] findITerm Y] getNet]
            } elseif {$outer eq "test_scan_out\[$port\]" && [$iterm isOutputSignal]} {
              set next [[[$iterm getInst] findITerm A] getNet]
            }
          }
        }
        if {$next eq "NULL"} break
        set net $next
      }
      if {!$reached} {
        fail "$outer does not reach u_tile$tile/$inner"
      }
    }
  }
}

if {$failures} {
  error "check_floorplan_unit: $failures failures"
}
puts "check_floorplan_unit: PASS"
