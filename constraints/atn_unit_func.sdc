# atn_unit functional mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 33 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The position SRAM has only a typical view, so its arcs take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# Hold scan and the reset bypass off in functional mode. The flow's own runs
# set atn_test_free and leave both free, so that shift paths get hold repair
# too, and give their setup the nine core cycles of one shift period.
if {[info exists ::atn_test_free]} {
  set_multicycle_path 9 -setup -from [get_ports {test_mode test_scan_enable}]
  set_multicycle_path 8 -hold -from [get_ports {test_mode test_scan_enable}]
} else {
  set_case_analysis 0 [get_ports {test_mode test_scan_enable}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# clk_core: key and query port, from the adjacent load unit
set key_inputs [get_ports {key_valid key_data[*] key_token[*] key_query}]
set_input_delay {*}$core_clock -max 400 $key_inputs
set_input_delay {*}$core_clock -min 0 $key_inputs
set_output_delay {*}$core_clock -max 400 [get_ports key_ready]
set_output_delay {*}$core_clock -min 0 [get_ports key_ready]

# clk_core: probability port, to the engine across the cluster
set prob_outputs [get_ports {prob_valid prob_kind[*] prob_row[*] prob_mask[*] prob_token[*] prob_data[*]}]
set_input_delay {*}$core_clock -max 500 [get_ports prob_ready]
set_input_delay {*}$core_clock -min 0 [get_ports prob_ready]
set_output_delay {*}$core_clock -max 500 $prob_outputs
set_output_delay {*}$core_clock -min 0 $prob_outputs

# clk_core: test port, half the period. Scan chain 43 belongs to clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 43} {incr chain} {
  lappend core_scan_in test_scan_in\[$chain\]
  lappend core_scan_out test_scan_out\[$chain\]
}
set core_test_inputs [get_ports [concat {test_mode test_scan_enable} $core_scan_in]]
set core_test_outputs [get_ports [concat {test_bist_done test_bist_fail} $core_scan_out]]
set_input_delay {*}$core_clock -max 555.5 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max 555.5 $core_test_outputs
set_output_delay {*}$core_clock -min 0 $core_test_outputs

# clk_reg: register port and its scan chain, half the period
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] test_scan_in[43]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] test_scan_out[43]}]
set_input_delay {*}$reg_clock -max 5000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 5000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Crossings keep a bound of one core period from launch to capture, without
# clock latency, and no hold check. The register request and the held access
# fields go to the core. The core's acknowledge, its read data, its STATUS
# bits and its reset state go to the register domain. The read data and the
# held fields are qualified by the synchronized acknowledge and request.
set request_sync [get_pins u_reg_file/u_request_sync/meta_q*/D]
set held_fields [get_pins u_reg_bridge/request_*/CLK]
set reg_syncs [get_pins {u_reg_bridge/u_ack_sync/meta_q*/D u_reg_bridge/g_status*u_status_sync/meta_q*/D u_reg_bridge/u_core_state_sync/meta_q*/D}]
set read_data [get_pins u_reg_file/read_data*/CLK]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to $request_sync
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync
set_max_delay 1111 -ignore_clock_latency -from $held_fields -to [get_clocks clk_core]
set_false_path -hold -from $held_fields -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to $reg_syncs
set_false_path -hold -from [get_clocks clk_core] -to $reg_syncs
set_max_delay 1111 -ignore_clock_latency -from $read_data -to [get_clocks clk_reg]
set_false_path -hold -from $read_data -to [get_clocks clk_reg]

# test_bist_start is asynchronous and enters through a synchronizer, so its
# bound replaces a budget. The zero input delay only gives the path a clock,
# and it counts from the clock's source, because a delay counted from the
# registers' arrival would add their clock latency to the bound.
set_input_delay -clock clk_core 0 [get_ports test_bist_start]
set_max_delay 1111 -ignore_clock_latency -from [get_ports test_bist_start]
set_false_path -hold -from [get_ports test_bist_start]

# The resets are asserted asynchronously, so their bound replaces a budget. Each
# reaches its synchronizer's clear pins, and the core reset also forces
# key_ready and prob_valid low. The zero input delays only give the paths a
# clock, counted from its source as for test_bist_start.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
