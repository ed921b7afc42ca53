# Scan chain trace and netlist

# scripts/scan_flush runs this in openroad and passes its settings in SCAN_FLUSH_* variables.
set output_dir $::env(SCAN_FLUSH_DIR)
set cut_chain [expr {[info exists ::env(SCAN_FLUSH_CUT)] ? $::env(SCAN_FLUSH_CUT) : ""}]
read_db $::env(SCAN_FLUSH_DB)
set block [ord::get_db_block]
set top [$block getName]
puts "scan_flush: read $::env(SCAN_FLUSH_DB), top $top, [llength [$block getInsts]] instances"

# Read the macros' chain list
set macro_chains {}
if {[info exists ::env(SCAN_FLUSH_MACRO_CHAINS)]} {
  set macro_file $::env(SCAN_FLUSH_MACRO_CHAINS)
  if {![file exists $macro_file]} {
    error "scan_flush: no chain list $macro_file, so the macros' chains are unknown"
  }
  set channel [open $macro_file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] >= 3} {
      dict set macro_chains [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $channel
}

# The elements that a chain reaches next from a net: a scan flop's SI, the flop behind a
# scan mux, a macro's scan input or a scan output port. The search runs through buffers,
# inverters and scan muxes and returns {kind object inversions} for each element found.
# Hold repair can put several buffers on each side of a scan mux (nine cells on chain 32's
# head in r28), so the search goes 32 cells deep.
proc scan_flush_next {net} {
  set found {}
  set queue [list [list $net 0 0 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions after_mux depth
    if {[dict exists $seen [$net getId]] || $depth > 32} {
      continue
    }
    dict set seen [$net getId] 1

    # scan output ports
    foreach bterm [$net getBTerms] {
      if {[string match {test_scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }

    # cell and macro inputs
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match {test_scan_in\[*\]} $pin]} {
          lappend found [list macro $iterm $inversions]
        }
      } elseif {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $inversions]
      } elseif {$after_mux && $pin eq "D" && [string match DFF* $master]} {
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + [string match INV* $master]}] $after_mux [expr {$depth + 1}]]
        }
      } elseif {$pin eq "A2" && [string match AO22* $master] && [string match *_scan_mux [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $inversions 1 [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Trace every chain
set chains {}
set chained {}
set failures 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^test_scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm test_scan_in\[$chain\]]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "scan_flush: chain $chain has no connected test_scan_in\[$chain\]"
    incr failures
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set macro_flops 0
  set inversions 0
  set passes {}
  set ended 0
  while {!$ended} {
    set found [scan_flush_next $net]
    if {[llength $found] != 1} {
      puts "scan_flush: chain $chain reaches [llength $found] elements after [llength $flops] flops of its own"
      incr failures
      break
    }
    lassign [lindex $found 0] kind object path_inversions
    incr inversions $path_inversions

    # end at the port
    if {$kind eq "port"} {
      if {[$object getName] ne "test_scan_out\[$chain\]"} {
        puts "scan_flush: chain $chain ends at [$object getName]"
        incr failures
      }
      set ended 1
      continue
    }

    # pass through a macro's chain
    if {$kind eq "macro"} {
      set inst [$object getInst]
      regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> inner
      if {![dict exists $macro_chains $inner]} {
        puts "scan_flush: chain $chain enters [$inst getName] on chain $inner, which the macro's list lacks"
        incr failures
        break
      }
      lassign [dict get $macro_chains $inner] length inverted
      incr macro_flops $length
      incr inversions $inverted
      lappend passes [$inst getName]/$inner
      set net [[$inst findITerm test_scan_out\[$inner\]] getNet]
      if {$net eq "NULL"} {
        puts "scan_flush: chain $chain stops at the open [$inst getName]/test_scan_out\[$inner\]"
        incr failures
        break
      }
      continue
    }

    # step over one flop
    set name [$object getName]
    if {[dict exists $chained $name]} {
      puts "scan_flush: chain $chain reaches $name a second time"
      incr failures
      break
    }
    dict set chained $name $chain
    lappend flops $object
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    } else {
      incr inversions
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      puts "scan_flush: chain $chain stops at the open output of $name"
      incr failures
      break
    }
  }
  if {!$ended} {
    continue
  }
  set length [expr {[llength $flops] + $macro_flops}]
  set inverted [expr {$inversions % 2}]
  dict set chains $chain [list $length $inverted $flops $passes]
  puts "scan_flush: chain $chain, $length flops ([llength $flops] own[expr {[llength $passes] ? ", through [join $passes {, }]" : ""}]), [expr {$inverted ? "inverting" : "upright"}]"
}

# Find loose scan flops
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    if {$loose < 5} {
      puts "scan_flush: scan flop [$inst getName] is on no chain"
    }
    incr loose
  }
}
if {$loose} {
  puts "scan_flush: $loose scan flops on no chain"
  incr failures
}
puts "scan_flush: [dict size $chained] flops of $top's own on [dict size $chains] traced chains of $chain_count"

# Write the chain list
set channel [open $output_dir/chains.txt w]
dict for {chain entry} $chains {
  puts $channel "$chain [lindex $entry 0] [lindex $entry 1]"
}
close $channel

# Cut the chain on request
set netlist $output_dir/$top.v
if {$cut_chain ne ""} {
  if {![dict exists $chains $cut_chain] || [llength [lindex [dict get $chains $cut_chain] 2]] == 0} {
    error "scan_flush: chain $cut_chain has no flop of $top's own to cut"
  }
  set flops [lindex [dict get $chains $cut_chain] 2]
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_flush_cut_tie]
  set tie_net [odb::dbNet_create $block scan_flush_cut]
  [$tie findITerm L] connect $tie_net
  set scan_pin [$victim findITerm SI]
  if {$scan_pin eq "NULL"} {
    set scan_pin [$victim findITerm D]
  }
  $scan_pin disconnect
  $scan_pin connect $tie_net
  puts "scan_flush: cut chain $cut_chain at [$victim getName], flop [expr {[llength $flops] / 2}] of its own, input tied low"
  set netlist $output_dir/${top}_cut.v
}

# Rename each net that shares its name with an instance, in this session only. Verilog keeps
# nets and instances in one name space, so Verilator rejects the netlist otherwise.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "scan_flush: net $name shares its name with an instance, written as ${name}_net"
  }
}

# Write the netlist without physical cells
set physical {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $masters $name] || [lsearch -exact $physical $name] >= 0} {
    continue
  }
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
  if {[llength $signals]} {
    dict set masters $name [$master isBlock]
  } else {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $netlist
puts "scan_flush: wrote $netlist without [join $physical {, }]"

# List the masters for the models
set channel [open $output_dir/masters.txt w]
dict for {name is_block} $masters {
  puts $channel "$name $is_block"
}
close $channel

if {$failures} {
  puts "scan_flush: $failures faults in the chains' structure"
  exit 1
}
