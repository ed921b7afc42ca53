# atn_unit changes on a routed database: parasitics without the changed nets,
# legalization of the changed cells and their wires taken up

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
