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
