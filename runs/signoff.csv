name,figure,value
atn_tile,bench_key_interval_cycles,8
atn_tile,bench_power_from_ns,7748.7
atn_tile,bench_power_to_ns,10441.7
atn_tile,cell_area_um2,5772.28
atn_tile,core_area_um2,9395.35
atn_tile,die_area_um2,9447.84
atn_tile,excepted_endpoints,0
atn_tile,exceptions,2
atn_tile,hold_slack_ns,0.014294
atn_tile,period_ns,1.111
atn_tile,power_mw,11.4995
atn_tile,setup_slack_ns,0.114156
atn_tile,synth_cells,42407
atn_tile,timed_endpoints,12134
atn_tile,wire_length_um,156875
atn_unit,bench_key_interval_cycles,8
atn_unit,bench_power_from_ns,7748.7
atn_unit,bench_power_to_ns,10441.7
atn_unit,cell_area_um2,5675.63
atn_unit,core_area_um2,99511.4
atn_unit,die_area_um2,99643.2
atn_unit,excepted_endpoints,5006
atn_unit,exceptions,25
atn_unit,hold_slack_ns,0.009579
atn_unit,max_delays_ns,1.111
atn_unit,period_ns,1.111
atn_unit,power_mw,113.652
atn_unit,setup_slack_ns,0.050438
atn_unit,synth_cells,30392
atn_unit,timed_endpoints,33514
atn_unit,wire_length_um,387540
