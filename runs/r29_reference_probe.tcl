# Probe of run r29: the SDC's reference register before and after the extraction
#
# Reads a final unit database and its SPEF in the flow's two-corner session,
# times prob_ready's worst setup path at SS with the SDC read before the SPEF
# (as every unit stage did up to r28), then reads the SDC again and times it
# once more. Prints the reference register that at_mean_arrival chose each
# time and its clock arrival at SS.
#
#   PROBE_DB=... PROBE_SPEF=... UNIT_TILE_LIB=build/atn_tile/views_signoff/atn_tile_slow.lib \
#     openroad -no_init -threads 4 -exit runs/r29_reference_probe.tcl

source flow/unit/corners.tcl
source flow/unit/clock.tcl
read_db $::env(PROBE_DB)
read_unit_corners
set ::clock_tree_built 1
unit_corner_setup
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PROBE_SPEF)
read_spef -corner fast $::env(PROBE_SPEF)

proc probe {label} {
  set path [lindex [find_timing_paths -from [get_ports prob_ready] -corner slow -path_delay max] 0]
  puts [format "probe: %s: prob_ready worst setup %.1f ps into %s; worst setup %.1f ps, worst hold %.1f ps" $label \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set before [array names ::clock_arrival::chosen clk_core,*]
probe "SDC read before the SPEF"
foreach name $before {
  set pin [string range $name [string length clk_core,] end]
  puts [format "probe: reference then %s, %.1f ps at SS" $pin [clock_arrival [get_pins $pin] slow]]
}
read_sdc constraints/atn_unit_func.sdc
set_propagated_clock [all_clocks]
set pin [sta::get_full_name [lindex [at_mean_arrival clk_core] end]]
probe "SDC read again after the SPEF"
puts [format "probe: reference now %s, %.1f ps at SS" $pin [clock_arrival [get_pins $pin] slow]]
