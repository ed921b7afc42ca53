# atn_unit change stage: the detailed route of the changed nets and the
# renames, in the session that repaired (flow/unit/eco.tcl) or in a session of
# its own that starts again from the repaired database (flow/unit/eco_restart.tcl)
#
# The router can stop with DRT-1231 on a pin that lost its access point, on a
# cell that the change stage did not touch: a scan flop's SE or SI pin in its
# third iteration (runs r16, r17, r20, r21, r23; a different flop in each
# placement). A second route in the same session starts from the first one's
# unfinished wires: in r21 and r23 it grew from about 750 to about 1,500
# violations and stopped again on another flop. r21's change stage, started
# again in a new session from the routed database with the named cells' nets
# taken up ahead of the route, ended with no violation. So the stage writes its
# repaired database before it routes; on DRT-1231 it adds the cells that the
# router named to a list and stops, and the make file starts a new session
# that reads the repaired database, takes up the nets of every listed cell and
# routes again.

# The cells whose nets come off ahead of the route, one name a line
proc eco_access_cells {file} {
  if {![file exists $file]} {
    return {}
  }
  set in [open $file]
  set names [split [string trim [read $in]] "\n"]
  close $in
  return [lsearch -all -inline -not -exact $names {}]
}

# Take the wires off every net of the given cells. Returns the number of nets.
proc take_up_cells {names} {
  set block [ord::get_db_block]
  set taken 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "unit: no cell $name to take up"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
  }
  return $taken
}

# The cause of those stops, read from r23's routed database: the router
# splits its wires at the edges of its workers, which lie on the global
# routing grid, so a route can end on a pin's shape at a grid line, away from
# the pin's access point. A later route from the saved database gives such a
# pin to the worker whose edge holds that end, and that worker, finding none
# of the pin's access points inside its box, stops with DRT-1231. In r23's
# route 47 pins (scan flops' SI, SE and D pins, whose M2 shapes run over
# several grid lines) had a wire end on their shape at a grid line and off
# their preferred access point; all three pins that stopped r23's change
# stage were among them. The change stage takes up the nets of such pins
# ahead of its route, so that the router draws them again to an access
# point. Returns the names of those nets and writes them, with the pins, to
# report.
proc grid_edge_contact_nets {report} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set on_grid_x {}
  foreach x [$grid getGridX] {
    dict set on_grid_x $x 1
  }
  set on_grid_y {}
  foreach y [$grid getGridY] {
    dict set on_grid_y $y 1
  }
  # each signal pin's shapes on M1 and M2, by master
  set pin_shapes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} continue
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {[llength $shapes]} {
          dict set pin_shapes [$master getName]/[$mterm getName] $shapes
        }
      }
    }
  }
  set contacts {}
  set found {}
  set out [open $report w]
  puts $out "# pins whose net's wire ends on the pin's shape at a global routing grid line, off the preferred access point"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    foreach iterm [$inst getITerms] {
      set key [$master getName]/[[$iterm getMTerm] getName]
      if {![dict exists $pin_shapes $key]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      set net_name [$net getName]
      if {![dict exists $contacts $net_name]} {
        dict set contacts $net_name [wire_points [$net getWire]]
      }
      set preferred {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] ax ay
        dict set preferred [list [expr {$x0 + $ax}] [expr {$y0 + $ay}]] 1
      }
      # the pin's shapes placed: R0, MX, MY and R180 are the rows' orientations
      set placed {}
      foreach shape [dict get $pin_shapes $key] {
        lassign $shape layer sx0 sy0 sx1 sy1
        switch -- $orient {
          R0 {set r [list $sx0 $sy0 $sx1 $sy1]}
          MX {set r [list $sx0 [expr {$height - $sy1}] $sx1 [expr {$height - $sy0}]]}
          MY {set r [list [expr {$width - $sx1}] $sy0 [expr {$width - $sx0}] $sy1]}
          R180 {set r [list [expr {$width - $sx1}] [expr {$height - $sy1}] [expr {$width - $sx0}] [expr {$height - $sy0}]]}
          default {error "unit: [$inst getName] lies in orientation $orient"}
        }
        lassign $r rx0 ry0 rx1 ry1
        lappend placed [list $layer [expr {$x0 + $rx0}] [expr {$y0 + $ry0}] [expr {$x0 + $rx1}] [expr {$y0 + $ry1}]]
      }
      foreach point [dict get $contacts $net_name] {
        lassign $point px py layer
        if {![dict exists $on_grid_x $px] && ![dict exists $on_grid_y $py]} continue
        if {[dict exists $preferred [list $px $py]]} continue
        foreach shape $placed {
          lassign $shape shape_layer rx0 ry0 rx1 ry1
          if {$shape_layer eq $layer && $px >= $rx0 && $px <= $rx1 && $py >= $ry0 && $py <= $ry1} {
            set hit [list $layer $px $py]
            break
          }
        }
        if {[info exists hit]} break
      }
      if {[info exists hit]} {
        puts $out "[$inst getName]/[[$iterm getMTerm] getName] $net_name $hit"
        dict set found $net_name 1
        unset hit
      }
    }
  }
  close $out
  return [dict keys $found]
}

# The points of a wire, each with its layer: the ends of its paths, and each
# via's place on both of its layers
proc wire_points {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set layer ""
  set x 0
  set y 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [list $x $y $layer]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend points [list $x $y [[$via getBottomLayer] getName]]
      set layer [[$via getTopLayer] getName]
      lappend points [list $x $y $layer]
    }
  }
  return $points
}

# The clock tree stage gives the upper clock nets a non-default rule (128
# rules CTS_NDR_*, 265 nets in r23) with wider spacing. The route stage ends
# with no violation, but a route started from its saved database reads the
# M1 and M2 shapes at the clock cells' pins against the rails by that rule:
# r21's and r23's change stages began with 227 M1 and about 400 M2 spacing
# markers between clock nets and VSS or VDD, all in the spine, where the
# route stage's own check, in the session that drew those shapes, found
# none; spacing by the kit's own rules is judged by the sign-off DRC on the
# final layout. Those markers keep the router's workers in the spine busy in every
# iteration, and in r23 the DRT-1231 stops came from such workers: a scan
# flop's SI or SE pin whose wire meets the pin's M2 shape off its access
# point (15,440 of the 20,218 pins with M2 shapes in r23's route) lies inside
# a worker whose edge leaves the access point outside. The change stage does
# not change a clock net, so it routes with the rules taken off and puts them
# back afterwards. The new wires keep the kit's spacing to the clock wires,
# though not the rule's wider one.
proc eco_clear_ndrs {file} {
  set out [open $file w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      puts $out "[$net getName]\t[$rule getName]"
      $net setNonDefaultRule NULL
      incr count
    }
  }
  close $out
  return $count
}

proc eco_restore_ndrs {file} {
  set block [ord::get_db_block]
  set in [open $file]
  set count 0
  while {[gets $in line] >= 0} {
    lassign [split $line "\t"] name rule_name
    set net [$block findNet $name]
    set rule [$block findNonDefaultRule $rule_name]
    if {$net eq "NULL" || $rule eq "NULL"} {
      close $in
      error "unit: cannot put the rule $rule_name back on the net $name"
    }
    $net setNonDefaultRule $rule
    incr count
  }
  close $in
  return $count
}

# One detailed route of the changed nets. On DRT-1231 the cells that the
# router named go to the list and the marker file is written, so that the make
# file starts again; any other failure, or DRT-1231 without a named cell, is an
# error without the marker. Returns the number of violations left.
proc eco_route {drc_report access_file restart_marker} {
  set block [ord::get_db_block]
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    puts "unit: change stage's detailed route took [expr {[clock seconds] - $start}] s"
    set file [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "unit: $violations violations left"
    return $violations
  }
  puts "unit: change stage's detailed route stopped after [expr {[clock seconds] - $start}] s: $message"
  if {![string match *DRT-1231* $message]} {
    error "unit: change stage's detailed route failed: $message"
  }
  # Every pin that the router named, since its threads can each name one
  # before it stops (r20: two SE pins).
  set named [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have} $text]
  if {![llength $named]} {
    error "unit: change stage's detailed route stopped with DRT-1231, and the router named no pin"
  }
  set listed [eco_access_cells $access_file]
  set out [open $access_file a]
  foreach {line pin} $named {
    # The database keeps the escaped brackets of the netlist's names, as the
    # router prints them; an unescaped name is tried second.
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      close $out
      error "unit: DRT-1231 names $pin, whose cell is not in the database"
    }
    set inst_name [$inst getName]
    if {$inst_name in $listed} {
      close $out
      error "unit: DRT-1231 names $pin again, although its cell's nets came off ahead of this route"
    }
    puts $out $inst_name
    lappend listed $inst_name
    puts "unit: DRT-1231 on $pin; its cell's nets come off ahead of the next route"
  }
  close $out
  set marker [open $restart_marker w]
  puts $marker "DRT-1231: [join [lmap {line pin} $named {set pin}] {, }]"
  close $marker
  error "unit: change stage's detailed route stopped on DRT-1231; the stage starts again from the repaired database"
}

# Take the bus index out of every net and instance name that carries it ahead
# of a suffix: test_scan_in[37]_buffered becomes test_scan_in_37_buffered.
# Extraction writes such a name with escaped brackets, and the timer then
# finds no net of that name. A cell that shares its name with a net stops a
# Verilog reader: the place stage named the clock gates' enable buffer after
# the net that it drives, test_scan_enable_gates, and gate-level simulation of
# r13's netlist failed on it. Such a cell takes the suffix _buffer, or _cell
# if it is no buffer.
proc eco_rename {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\](_[A-Za-z0-9_]+)$} $name -> base index suffix]} {
      set new_name ${base}_${index}${suffix}
      if {![$object rename $new_name]} {
        error "unit: could not rename $name to $new_name"
      }
      incr renamed
    }
  }
  puts "unit: $renamed names lost their bus index"

  set clashes 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    set master [[$inst getMaster] getName]
    set suffix [expr {[string match BUF* $master] ? "_buffer" : "_cell"}]
    if {[$block findInst $name$suffix] ne "NULL" || [$block findNet $name$suffix] ne "NULL"} {
      error "unit: $name$suffix is taken"
    }
    if {![$inst rename $name$suffix]} {
      error "unit: could not rename $name to $name$suffix"
    }
    incr clashes
  }
  puts "unit: $clashes cells renamed apart from the net of their name"
}
