# atn_unit port budgets on the extraction, and as flat timing counts them

# The SDC counts the port budgets from the clk_core register nearest the mean
# clock arrival (at_mean_arrival, 'signoff help timing'). A stage's session
# reads the SDC before its extraction (unit_corner_setup), so that register
# is chosen on the tree without wires. On r28's final database that was
# u_collector/g_record[3].token_q[0], 13.0 ps earlier at SS than the one that
# the extraction gives, g_lane[3].u_lane/quadrant_q[1] (469.6 ps; sign-off's
# SS reference, u_reg_file/g_inv_freq[29].program_q[12], 471.8 ps). The core
# inputs then read 13 ps more setup than sign-off and less hold (worst +6.2
# against sign-off's +9.2 ps). unit_extracted_budgets reads the SDC again
# once the extraction is loaded; it then gave sign-off's +9.4 ps setup and
# +9.2 ps hold on that database.
proc unit_extracted_budgets {} {
  read_sdc constraints/atn_unit_func.sdc
  set_propagated_clock [all_clocks]
  puts "unit: port budgets from [sta::get_full_name [lindex [at_mean_arrival clk_core] end]] on the extraction"
}

# Flat timing (scripts/flat_timing.tcl) counts from the mean over every
# register, the tiles' inside included, which came later: 503.4 ps at SS in
# r28's flat run against the unit's 471.8 ps. A core input's max budget
# therefore ends about 32 ps later there, and prob_ready into
# u_collector/prob_data[11] met by 31.1 ps in the unit and missed by 2.7 ps
# flat.
#
# unit_flat_budgets 1 moves the max input delays of the key and query inputs
# and of prob_ready later by unit_flat_offset, so that setup repair, and hold
# repair's setup margin, see flat timing's budgets; unit_flat_budgets 0 puts
# the SDC's back. The min budgets, the outputs and the register port keep the
# SDC's values: a later reference only eases an input's hold and an output's
# setup.
set unit_flat_offset 32

proc unit_flat_budgets {on} {
  set offset [expr {$on ? $::unit_flat_offset : 0}]
  set core_clock [at_mean_arrival clk_core]
  set key_inputs [get_ports {key_valid key_data[*] key_token[*] key_query}]
  set_input_delay {*}$core_clock -max [expr {400 + $offset}] $key_inputs
  set_input_delay {*}$core_clock -max [expr {500 + $offset}] [get_ports prob_ready]
  puts "unit: core input max budgets [expr {$on ? "moved $offset ps later, to flat timing's reference" : "back at the SDC's"}]"
}
