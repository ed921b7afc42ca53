# atn_unit first detailed route

set unit_build build/atn_unit
if {[info exists ::env(UNIT_BUILD)]} {
  set unit_build $::env(UNIT_BUILD)
}
read_db $unit_build/9_groute.odb
file mkdir $unit_build/reports
file delete {*}[glob -nocomplain $unit_build/reports/10_route_first_drc.rpt-*.rpt]

# Route inside the global guides, M2 to M7. The router writes its markers
# after each iteration from iteration 1 on (10_route_first_drc.rpt-1.rpt and
# so on), so that the few violations that its late single-threaded
# iterations work on can be found. It has no option to start later.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_start [clock seconds]
utl::teeStringBegin
detailed_route -output_drc $unit_build/reports/10_route_first_drc.rpt -drc_report_iter_step 1 -verbose 1
set text [utl::teeStringEnd]
puts "unit: first detailed route took [expr {[clock seconds] - $route_start}] s"
write_db $unit_build/10_route_first.odb
puts "unit: wrote 10_route_first.odb"

# each iteration's violations and times
set iteration ""
foreach line [split $text "\n"] {
  if {[regexp {Start (\d+)\w* (.*) iteration\.} $line -> iteration kind]} {
    set violations ?
  } elseif {$iteration ne ""} {
    regexp {Number of violations = (\d+)\.} $line -> violations
    if {[regexp {cpu time = (\S+), elapsed time = (\S+),} $line -> cpu elapsed]} {
      puts "unit: first route iteration $iteration ($kind), $violations violations, $elapsed elapsed, $cpu CPU"
      set iteration ""
    }
  }
}
