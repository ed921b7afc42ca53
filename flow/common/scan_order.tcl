# Scan chain order along the clock tree

# The next element of a chain from a net: {flop inst}, {head inst} for a
# register behind the scan mux, or {end inst} for the chain's port driver.
# The search passes the buffers that repair put on a flop's output.
proc scan_order_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match test_scan_out_*_driver [$inst getName]]} {
        return [list end $inst]
      } elseif {$pin eq "SI" && [string match SDF* $master]} {
        return [list flop $inst]
      } elseif {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "D"} {
            return [list head [$load getInst]]
          }
        }
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return ""
}

# The scan flops of a chain in shift order, and its port driver
proc scan_order_chain {scan_in} {
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
  set flops {}
  while 1 {
    set next [scan_order_next $net]
    if {$next eq ""} {
      error "scan order: chain $scan_in ends without its port driver after [llength $flops] flops"
    }
    lassign $next kind inst
    switch $kind {
      end {return [list $flops $inst]}
      flop {lappend flops $inst}
    }
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan order: chain $scan_in does not end"
    }
  }
}

# Build the clock tree's children of every net below the clock ports: the
# registers on a net and the nets that its buffers and gates drive.
proc scan_order_tree {ports} {
  global scan_order_children scan_order_roots
  array unset scan_order_children
  set scan_order_roots {}
  set block [ord::get_db_block]
  foreach port $ports {
    set root [[$block findBTerm $port] getNet]
    dict set scan_order_roots $port [$root getName]
    set queue [list $root]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set name [$net getName]
      if {[info exists scan_order_children($name)]} continue
      set children {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend children [list sink [$inst getName]]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend children [list net [[$output getNet] getName]]
            lappend queue [$output getNet]
          }
        }
      }
      set scan_order_children($name) $children
    }
  }
}

# Count and centroid of a chain's flops below each net
proc scan_order_weigh {net} {
  global scan_order_children scan_order_members scan_order_weight
  set count 0
  set x 0.0
  set y 0.0
  foreach child $scan_order_children($net) {
    lassign $child kind name
    if {$kind eq "sink"} {
      if {![dict exists $scan_order_members $name]} continue
      lassign [dict get $scan_order_members $name] cx cy
      incr count
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    } else {
      lassign [scan_order_weigh $name] n cx cy
      if {!$n} continue
      incr count $n
      set x [expr {$x + $n * $cx}]
      set y [expr {$y + $n * $cy}]
    }
  }
  set weight [expr {$count ? [list $count [expr {$x / $count}] [expr {$y / $count}]] : {0 0 0}}]
  set scan_order_weight($net) $weight
  return $weight
}

# Walk the tree below a net from a point, taking the nearest register or
# branch next, so that each branch's registers follow one another.
proc scan_order_walk {net point} {
  global scan_order_children scan_order_members scan_order_weight
  set open {}
  foreach child $scan_order_children($net) {
    lassign $child kind name
    if {$kind eq "sink" && [dict exists $scan_order_members $name]} {
      lappend open [list sink $name {*}[dict get $scan_order_members $name]]
    } elseif {$kind eq "net" && [lindex $scan_order_weight($name) 0]} {
      lappend open [list net $name {*}[lrange $scan_order_weight($name) 1 2]]
    }
  }
  set order {}
  while {[llength $open]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $open {
      set distance [expr {abs([lindex $entry 2] - [lindex $point 0]) + abs([lindex $entry 3] - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $open $best] kind name x y
    set open [lreplace $open $best $best]
    if {$kind eq "sink"} {
      lappend order $name
      set point [list $x $y]
    } else {
      lassign [scan_order_walk $name $point] below point
      lappend order {*}$below
    }
  }
  return [list $order $point]
}

# Links of an order that change clock net, and their length in um
proc scan_order_links {flops} {
  set crossings 0
  set length 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set from [lindex $flops [expr {$index - 1}]]
    set to [lindex $flops $index]
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr crossings
    }
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $crossings [ord::dbu_to_microns $length]]
}

# Put a chain's end driver inside the core next to its output port. The new
# last flop can lie far from the port, and a driver left beside it drove the
# whole wire to the port (r27: test_scan_out[0] slew 0.333 ns at SS).
proc scan_order_place_driver {driver} {
  set block [ord::get_db_block]
  set bterm [lindex [[[$driver findITerm Y] getNet] getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$driver getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# Drop buffers that drive nothing once the old links are gone.
proc scan_order_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Restitch each chain's flops in the order of the clock tree, from the
# chain's present head, and keep every chain's flops and length. Returns the
# links that change clock net before and after.
proc scan_order_chains {chains clock_ports} {
  global scan_order_members scan_order_weight scan_order_roots
  set block [ord::get_db_block]
  scan_order_tree $clock_ports
  set before 0
  set after 0
  foreach scan_in $chains {
    lassign [scan_order_chain $scan_in] flops driver
    set first [lindex $flops 0]
    set head_net [[$first findITerm SI] getNet]

    # weigh the tree by this chain's flops
    set scan_order_members {}
    foreach flop $flops {
      dict set scan_order_members [$flop getName] [$flop getLocation]
    }
    array unset scan_order_weight
    set root ""
    dict for {port net} $scan_order_roots {
      if {[lindex [scan_order_weigh $net] 0] == [llength $flops]} {
        set root $net
      }
    }
    if {$root eq ""} {
      error "scan order: the flops of $scan_in are not all below one clock port"
    }

    # order from the driver of the head net
    set source [$head_net getFirstOutput]
    set start [expr {$source ne "NULL" ? [[$source getInst] getLocation] : [$first getLocation]}]
    lassign [scan_order_walk $root $start] names
    if {[llength $names] != [llength $flops]} {
      error "scan order: $scan_in walk found [llength $names] of [llength $flops] flops"
    }
    set order [lmap name $names {$block findInst $name}]
    lassign [scan_order_links $flops] old_crossings old_length
    lassign [scan_order_links $order] new_crossings new_length

    # stitch the new order
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set net $head_net
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
    scan_order_place_driver $driver

    puts [format "scan order: %s, %d flops, %d links across clock nets before and %d after, %.0f um of links before and %.0f um after" \
      $scan_in [llength $flops] $old_crossings $new_crossings $old_length $new_length]
    incr before $old_crossings
    incr after $new_crossings
  }
  puts "scan order: [scan_order_sweep] buffers left without loads removed"
  return [list $before $after]
}
