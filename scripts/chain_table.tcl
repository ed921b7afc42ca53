# Scan chain table

set design $::env(CHAIN_DB)
set table $::env(CHAIN_OUT)
set macro_file [expr {[info exists ::env(CHAIN_MACRO_TABLE)] ? $::env(CHAIN_MACRO_TABLE) : ""}]
file delete $table
if {![file exists $design]} {
  puts "chain_table: FAIL, no database $design"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set top [$block getName]
puts "chain_table: $top from $design"

set failures 0
proc fail {message} {
  global failures
  puts "chain_table: FAIL $message"
  incr failures
}

# Read the hardened blocks' own chains, keyed by their scan input
set macro_chains {}
set macro_design ""
if {$macro_file ne ""} {
  if {![file exists $macro_file]} {
    puts "chain_table: FAIL, no chain table $macro_file"
    exit 1
  }
  set channel [open $macro_file]
  foreach line [split [read $channel] \n] {
    # Split on blanks alone, because the names keep their escaped brackets.
    set fields [regexp -all -inline {\S+} $line]
    regexp {^# (\S+) scan chains$} $line -> macro_design
    if {[string match #* $line] || [llength $fields] == 0 || [lindex $fields 0] eq "chain"} continue
    if {[llength $fields] != 10} {
      puts "chain_table: FAIL, unread line in $macro_file: $line"
      exit 1
    }
    lassign $fields chain clock length own polarity scan_in scan_out first last
    dict set macro_chains $scan_in [dict create clock $clock length $length polarity $polarity \
      scan_out $scan_out first $first last $last]
  }
  close $channel
  puts "chain_table: [dict size $macro_chains] chains of $macro_design from $macro_file"
}

# The elements that a chain reaches from a net: a scan flop's SI, the register behind a
# scan mux, a hardened block's scan input or a scan output port. The search passes
# buffers, hold buffers, inverters and the scan mux, and gives {kind object inversions}
# for each element found.
proc chain_next {net} {
  set found {}
  set queue [list [list $net 0 0 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions after_mux depth
    if {[dict exists $seen [$net getId]] || $depth > 32} continue
    dict set seen [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {test_scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match {test_scan_in\[*\]} $pin]} {
          lappend found [list macro $iterm $inversions]
        }
      } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
        lappend found [list flop $inst $inversions]
      } elseif {$after_mux && $pin eq "D" && [string match *DFF* [$master getName]]} {
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + [string match INV* [$master getName]]}] $after_mux [expr {$depth + 1}]]
        }
      } elseif {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $inversions 1 [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
set clock_cache {}
proc clock_port {iterm} {
  global clock_cache
  set net [$iterm getNet]
  set passed {}
  set port ""
  while {$net ne "NULL" && [llength $passed] < 64} {
    if {[dict exists $clock_cache [$net getId]]} {
      set port [dict get $clock_cache [$net getId]]
      break
    }
    lappend passed [$net getId]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set input NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach id $passed {
    dict set clock_cache $id $port
  }
  return $port
}

# Trace every chain from its scan input
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^test_scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count == 0} {
  fail "$top has no test_scan_in port"
}
set chained {}
set ended {}
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "test_scan_in\[$chain\]"
  set scan_out "test_scan_out\[$chain\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no connected $scan_in"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set own 0
  set length 0
  set inversions 0
  set clocks {}
  set through {}
  set complete 0
  while {1} {
    set found [chain_next $net]
    if {[llength $found] == 0} {
      fail "chain $chain stops after $length flops and does not reach $scan_out"
      break
    }
    if {[llength $found] > 1} {
      fail "chain $chain forks into [llength $found] elements after $length flops"
      break
    }
    lassign [lindex $found 0] kind object path_inversions
    incr inversions $path_inversions

    # end at a scan output
    if {$kind eq "port"} {
      set name [$object getName]
      if {$name ne $scan_out} {
        fail "chain $chain ends at $name"
      } else {
        set complete 1
      }
      dict set ended $name $chain
      break
    }

    # pass through a hardened block's own chain
    if {$kind eq "macro"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {[[$inst getMaster] getName] ne $macro_design || ![dict exists $macro_chains $pin]} {
        fail "chain $chain enters [$inst getName]/$pin, which no chain table lists"
        break
      }
      set inner [dict get $macro_chains $pin]
      set clock_pin [$inst findITerm [dict get $inner clock]]
      if {$clock_pin eq "NULL"} {
        fail "chain $chain enters [$inst getName], which has no pin [dict get $inner clock]"
        break
      }
      dict set clocks [clock_port $clock_pin] 1
      lappend flops "[$inst getName]/[dict get $inner first]" "[$inst getName]/[dict get $inner last]"
      incr length [dict get $inner length]
      incr inversions [expr {[dict get $inner polarity] eq "inverting"}]
      lappend through "[$inst getName]/$pin"
      set next [$inst findITerm [dict get $inner scan_out]]
      if {$next eq "NULL" || [$next getNet] eq "NULL"} {
        fail "chain $chain stops at the open [$inst getName]/[dict get $inner scan_out]"
        break
      }
      set net [$next getNet]
      continue
    }

    # step over one flop of this level
    set name [$object getName]
    if {[dict exists $chained $name]} {
      fail "chain $chain reaches $name a second time"
      break
    }
    dict set chained $name $chain
    lappend flops $name
    incr own
    incr length
    dict set clocks [clock_port [$object findITerm CLK]] 1
    set flop_output [$object findITerm QN]
    if {$flop_output eq "NULL"} {
      set flop_output [$object findITerm Q]
    } else {
      incr inversions
    }
    if {[$flop_output getNet] eq "NULL"} {
      fail "chain $chain stops at the open output of $name and does not reach $scan_out"
      break
    }
    set net [$flop_output getNet]
  }
  if {!$complete} continue

  # one clock a chain
  set clock [join [dict keys $clocks] ,]
  if {[dict size $clocks] != 1 || $clock eq ""} {
    fail "chain $chain is clocked from '$clock', not from exactly one clock port"
    continue
  }
  set polarity [expr {$inversions % 2 ? "inverting" : "upright"}]
  set path [expr {[llength $through] ? [join $through ,] : "-"}]
  lappend rows [list $chain $clock $length $own $polarity $scan_in $scan_out [lindex $flops 0] [lindex $flops end] $path]
  puts "chain_table: chain $chain, $clock, $length flops ($own own), $polarity, $scan_in to $scan_out[expr {$path eq "-" ? "" : ", through $path"}]"
}

# Every scan flop on a chain, every scan output reached
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    if {$loose < 5} {
      fail "scan flop [$inst getName] is on no chain"
    }
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops of $top are on no chain"
}
foreach bterm [$block getBTerms] {
  if {[string match {test_scan_out\[*\]} [$bterm getName]] && ![dict exists $ended [$bterm getName]]} {
    fail "no chain reaches [$bterm getName]"
  }
}

if {$failures} {
  puts "chain_table: FAIL, $failures faults in the chains of $top, no table written"
  exit 1
}

# Write the table
set header {chain clock length own polarity scan_in scan_out first_flop last_flop through}
set widths [lmap column $header {string length $column}]
foreach row $rows {
  set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
}
set channel [open $table.tmp w]
puts $channel "# $top scan chains"
puts $channel "# Generated by scripts/chain_table.tcl from $design"
foreach row [linsert $rows 0 $header] {
  set fields [lmap width [lrange $widths 0 end-1] field [lrange $row 0 end-1] {format %-*s $width $field}]
  puts $channel [join [concat $fields [list [lindex $row end]]] "  "]
}
close $channel
file rename -force $table.tmp $table
puts "chain_table: [llength $rows] chains of $top, [dict size $chained] flops of its own, in $table"
