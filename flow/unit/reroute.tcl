# atn_unit changes on a routed database: parasitics without the changed nets,
# legalization of the changed cells, and the detailed route of what changed

# Copy a SPEF without the nets of the given names, so that those nets keep the
# placement estimate while every other net keeps its extracted wire. Returns the
# number of nets left out.
proc spef_without {source target names} {
  set drop {}
  set in [open $source]
  set out [open $target w]
  set skipping 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $names [string map {\\ {}} $name]]} {
        dict set drop $index 1
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set skipping [dict exists $drop $index]
    } elseif {$skipping && $line eq "*END"} {
      set skipping 0
      continue
    }
    if {!$skipping} {
      puts $out $line
    }
  }
  close $in
  close $out
  return [dict size $drop]
}

# Every cell's master and place, to find later what repair added, resized or moved
proc note_cells {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Legalize the new and resized cells, and those named in extra, with every other
# cell locked, so that its wires stay valid. Each changed cell keeps a free site
# on both sides while it is legalized. Returns the changed cells.
proc legalize_changed {before extra} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
        || $name in $extra} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# Take the wires off the given nets and off every net of a cell that was added,
# resized or moved since before. Returns the number of nets.
proc unroute_changed {before net_names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "unit: no net $name to route again"
    }
    dict set nets $name $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# Detailed route of a database with changes. The router can stop with DRT-1231
# on a pin that lost its access point, on a cell that did not change (runs r16
# and r17: a scan flop's SE pin, in the route's third iteration). Then the wires
# of every net of that cell come off too and the route starts again, at most
# three times; a trial on r14's route ended clean that way (run r17). The pin is
# read from the router's own messages, which the error leaves out. Returns the
# number of violations left.
proc route_changed {label drc_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      puts "unit: $label detailed route took [expr {[clock seconds] - $start}] s"
      break
    }
    puts "unit: $label detailed route stopped after [expr {[clock seconds] - $start}] s: $message"
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error "unit: $label detailed route failed: $message"
    }
    set named [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have} $text]
    if {![llength $named]} {
      error "unit: $label detailed route stopped with DRT-1231, and the router named no pin"
    }
    # Every pin that the router named, since its threads can each name one
    # before it stops (run r20: two SE pins of scan flops).
    set taken 0
    foreach {line pin} $named {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "unit: DRT-1231 names $pin, whose cell is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr taken
        }
      }
      puts "unit: DRT-1231 on $pin, wires taken off the nets of [$inst getName]"
    }
    if {!$taken} {
      error "unit: DRT-1231 on [join [lmap {line pin} $named {set pin}] {, }], whose nets have no wire to take off"
    }
    puts "unit: wires taken off $taken nets, routing again"
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "unit: $violations violations left"
  return $violations
}
