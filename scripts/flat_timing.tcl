# Flat timing of atn_unit

# Source the script again under catch, so that an error at any step still ends with the verdict
if {![info exists flat_inner]} {
  set flat_inner 1
  if {[catch {source [info script]} error]} {
    puts "flat_timing: FAIL stopped by an error: $error"
    puts "FLAT FAIL"
    exit 1
  }
  exit 0
}

set start [clock seconds]
set failures {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  global failures
  puts "flat_timing: FAIL $message"
  lappend failures $message
}

proc stop {message} {
  puts "flat_timing: FAIL $message"
  puts "FLAT FAIL"
  exit 1
}

proc attempt {step command} {
  if {[catch {uplevel 1 $command} error]} {
    stop "$step: $error"
  }
}

# Run a command in the caller's scope and return what it printed, warnings included
proc captured {step command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  if {$code} {
    stop "$step: $error"
  }
  return $text
}

proc print_head {text count} {
  foreach line [lrange [split [string trim $text] "\n"] 0 [expr {$count - 1}]] {
    puts "flat_timing:   $line"
  }
}

# Take the figure from a report line, or fail if the line is not as expected
proc figure {name command} {
  set text [string trim [captured $name $command]]
  if {![regexp {^(?:worst slack|tns) (?:max|min) (-?[0-9]+\.[0-9]+)$} $text -> value]} {
    fail "$name: cannot parse '$text'"
    return ""
  }
  return $value
}

# mode and corner of this session
set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
if {$mode ni {func shift}} {
  stop "FLAT_MODE is '$mode', not func or shift"
}
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER is '$corner', not slow or fast"
}
set kit_corner [dict get {slow SS fast FF} $corner]
puts "flat_timing: atn_unit flat, mode $mode, corner $corner ($kit_corner)"

# Read the flow's views of this corner
# The tile is linked from its netlist, so its own Liberty view is never read.
# The SRAM has only a typical view, which both corners take.
suppress_msg 1212
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
puts "flat_timing: reading the LVT and RVT $kit_corner Liberty and fakeram7_2048x39"
attempt "read_liberty" {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_${kit_corner}_nldm_*.lib*]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib*]
  read_liberty $lib_dir/fakeram7_2048x39.lib
}

# Link the unit with the tile netlist
set unit_netlist [setting FLAT_UNIT_NETLIST build/signoff/atn_unit/layout/final.v]
set tile_netlist [setting FLAT_TILE_NETLIST build/signoff/atn_tile/layout/final.v]
puts "flat_timing: unit netlist $unit_netlist"
puts "flat_timing: tile netlist $tile_netlist"
attempt "read_verilog $unit_netlist" {
  read_verilog $unit_netlist
}
attempt "read_verilog $tile_netlist" {
  read_verilog $tile_netlist
}
attempt "link_design atn_unit" {
  link_design atn_unit
}

# Count leaf cells by tile, and those without a timing view
set top [sta::top_instance]
set leaf_count 0
set tile_leaves {}
set unlinked {}
set physical {}
set srams 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
  set inst [$leaves next]
  incr leaf_count
  set branch $inst
  while {[$branch parent] ne $top} {
    set branch [$branch parent]
  }
  if {$branch ne $inst} {
    dict incr tile_leaves [get_name $branch]
  }
  set lib_cell [$inst liberty_cell]
  if {$lib_cell ne "NULL"} {
    if {[$lib_cell name] eq "fakeram7_2048x39"} {
      incr srams
    }
    continue
  }
  set cell [[$inst cell] name]
  set pins [$inst pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if {$connected && ![regexp {^(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[LR]$} $cell]} {
    dict lappend unlinked $cell [get_full_name $inst]
  } else {
    dict incr physical $cell
  }
}
$leaves finish
puts "flat_timing: $leaf_count leaf cells linked"

# Check the eight tile copies
set tile_counts {}
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [sta::find_instance u_tile$tile]
  if {$inst eq "NULL"} {
    fail "u_tile$tile is missing from the unit netlist"
    continue
  }
  if {[$inst is_leaf] || [[$inst cell] name] ne "atn_tile"} {
    fail "u_tile$tile is not linked to the atn_tile netlist"
    continue
  }
  set count [expr {[dict exists $tile_leaves u_tile$tile] ? [dict get $tile_leaves u_tile$tile] : 0}]
  if {$count == 0} {
    fail "u_tile$tile holds no cells"
  }
  lappend tile_counts $count
  puts "flat_timing: u_tile$tile holds $count leaf cells"
}
if {[llength [lsort -unique $tile_counts]] > 1} {
  fail "the tile copies differ in size: $tile_counts"
}
if {$srams != 1} {
  fail "$srams instances of fakeram7_2048x39, not 1"
}

# Fail on cells without a timing view
# The kit's tap, filler and decap cells have no Liberty, so they are counted apart, as is any cell without pins.
dict for {cell names} $unlinked {
  fail "[llength $names] instances of $cell have no timing view, such as [lindex $names 0]"
}
dict for {cell count} $physical {
  puts "flat_timing: $count physical-only instances of $cell without a timing view"
}

# Read parasitics of the unit and of each tile copy
# OpenSTA joins each tile's port nets onto the unit's networks only while nothing
# has been timed: a timing command between these reads drops the tiles' part of
# every net that crosses a tile's edge.
proc read_parasitics {spef path} {
  if {$path eq ""} {
    set text [captured "read_spef $spef" {read_spef $spef}]
  } else {
    set text [captured "read_spef -path $path $spef" {read_spef -path $path $spef}]
  }
  set problems [regexp -all -line {^(?:Warning|Error)} $text]
  if {$problems} {
    print_head $text 10
    fail "$problems warnings or errors reading $spef [expr {$path eq "" ? "" : "for $path"}]"
  }
}

set unit_spef [setting FLAT_UNIT_SPEF build/signoff/atn_unit/parasitics/$kit_corner.spef]
set tile_spef [setting FLAT_TILE_SPEF build/signoff/atn_tile/parasitics/$kit_corner.spef]
if {[setting FLAT_SKIP_SPEF 0]} {
  puts "flat_timing: PARASITICS NOT READ (FLAT_SKIP_SPEF), wires carry no load and this run cannot pass"
  fail "parasitics were not read"
} else {
  set unannotated_max [setting FLAT_UNANNOTATED_MAX 10]
  if {![string is integer -strict $unannotated_max]} {
    stop "FLAT_UNANNOTATED_MAX is '$unannotated_max', not a whole number"
  }
  puts "flat_timing: reading $unit_spef"
  read_parasitics $unit_spef ""
  puts "flat_timing: reading $tile_spef for u_tile0 to u_tile7"
  for {set tile 0} {$tile < 8} {incr tile} {
    if {[sta::find_instance u_tile$tile] ne "NULL"} {
      read_parasitics $tile_spef u_tile$tile
    }
  }

  # Bound the drivers that lack parasitics, wholly or partly
  set text [captured "report_parasitic_annotation" {report_parasitic_annotation}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "report_parasitic_annotation: cannot parse '[string trim $text]'"
  } else {
    puts "flat_timing: $whole unannotated and $partial partially annotated drivers, at most $unannotated_max allowed"
    if {$whole + $partial > $unannotated_max} {
      print_head [captured "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}] 12
      fail "[expr {$whole + $partial}] drivers without full parasitics"
    }
  }
}

# Read the mode's constraints with the clocks propagated
# The SDC's port budgets count from the mean clock arrival of every register
# in the flat layout, the tiles' registers included, because that is the
# reference that a flat run of the integrated unit takes. The unit's tree
# brings the tiles' registers in with its own, so the flat mean and the
# unit's own mean lie close together; a miss here is not mended by moving it.
set sdc constraints/atn_unit_$mode.sdc
puts "flat_timing: reading $sdc"
set clock_tree_built 1
attempt "read_sdc $sdc" {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Restate sign-off's derates and uncertainty
# They repeat the SDC's values, so that the flat run never times with less margin than sign-off.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
puts "flat_timing: clocks propagated, derates 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on fakeram7_2048x39,\
  uncertainty 33 ps setup and 8 ps hold"

# Report setup and hold
puts "flat_timing: timing"
set setup_slack [figure "setup worst slack" {report_worst_slack -max -digits 1}]
set setup_tns [figure "setup TNS" {report_tns -max -digits 1}]
set hold_slack [figure "hold worst slack" {report_worst_slack -min -digits 1}]
set hold_tns [figure "hold TNS" {report_tns -min -digits 1}]
puts "flat_timing: $mode $corner setup worst slack $setup_slack ps, TNS $setup_tns ps"
puts "flat_timing: $mode $corner hold worst slack $hold_slack ps, TNS $hold_tns ps"
if {$setup_slack ne "" && $setup_slack < 0} {
  fail "setup slack $setup_slack ps in $mode at $corner"
}
if {$hold_slack ne "" && $hold_slack < 0} {
  fail "hold slack $hold_slack ps in $mode at $corner"
}
set pulse_width [captured "report_check_types" {report_check_types -min_pulse_width -violators -digits 1}]
set pulse_misses [regexp -all -line {\(VIOLATED\)$} $pulse_width]
if {$pulse_misses} {
  fail "$pulse_misses minimum pulse width misses"
}

# Keep the worst paths
set report_dir [setting FLAT_REPORT_DIR build/flat]
set report $report_dir/${mode}_$corner.rpt
file mkdir $report_dir
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 >> $report
report_check_types -min_pulse_width -violators -digits 1 >> $report
puts "flat_timing: worst paths in $report"

# Give the verdict
puts "flat_timing: $mode $corner took [expr {[clock seconds] - $start}] s, [llength $failures] failures"
if {[llength $failures]} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
