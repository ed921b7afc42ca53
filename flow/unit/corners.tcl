# atn_unit timing corners

source flow/common/kit.tcl
set unit_build build/atn_unit
if {[info exists ::env(UNIT_BUILD)]} {
  set unit_build $::env(UNIT_BUILD)
}

# SS as the slow corner and FF as the fast one, the tile by its view of each
proc read_unit_corners {} {
  global kit_dir
  set tile_lib(slow) $::env(UNIT_TILE_LIB)
  set tile_lib(fast) [regsub {_slow\.lib$} $::env(UNIT_TILE_LIB) _fast.lib]
  define_corners slow fast
  foreach corner {slow fast} name {SS FF} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_${name}_nldm_*.lib*]
    }
    read_liberty -corner $corner [glob $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${name}_nldm_*.lib*]
    read_liberty -corner $corner $kit_dir/lib/NLDM/fakeram7_2048x39.lib
    read_liberty -corner $corner $tile_lib($corner)
    puts "unit: $corner corner, tile view $tile_lib($corner)"
  }
}

# The flow leaves the test controls free, so that shift paths are timed too.
# M8 and M9 take the extraction rules' resistance, which the platform leaves out.
proc unit_corner_setup {} {
  set ::atn_test_free 1
  read_sdc constraints/atn_unit_func.sdc

  # The free controls' multicycle hold lands 71 ns early at the clk_reg
  # registers, which are asynchronous to their launch clock. The flow drops
  # that hold check, or hold repair spends its whole buffer budget on it.
  # Sign-off holds both controls by case analysis.
  set_false_path -hold -from [get_ports {test_mode test_scan_enable}] -to [get_clocks clk_reg]

  # write_timing_model leaves the SDC's derates out, so the tiles' check arcs
  # hold nominal delays. Inside the tile, flat timing derates the clock path
  # to the input register by 1.05 and the data path to it by 0.95, so the
  # same hold check reads about 5.7% more: on bc_sin[38] at FF the view gives
  # 131.0 ps and the tile, timed alone with its derates, 138.5 ps (the tile's
  # final database and SPEF at commit 300f241). Setup is the other way round
  # (-109.8 ps in the view, about -102 ps derated). Every stage times the
  # tiles' check arcs derated by those ratios, so that the route stage
  # repairs what the change stage and flat timing read. A positive setup arc
  # (at most +9.7 ps, SS) is made up to 0.7 ps shorter by the same factor.
  set tile_cells [get_lib_cells -quiet */atn_tile]
  if {[llength $tile_cells] != 2} {
    error "unit: expected the tile's slow and fast views, found [llength $tile_cells]"
  }
  set_timing_derate -cell_check -early 1.06 $tile_cells
  set_timing_derate -cell_check -late 0.93 $tile_cells
  set_kit_dont_use
  set_kit_wire_rc
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Print setup and hold of each corner and keep the worst paths of each in a report.
proc report_unit_timing {stage} {
  global unit_build
  file mkdir $unit_build/reports
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "%s: %s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" \
      $stage $corner $wns $tns $hold]
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
      > $unit_build/reports/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
      > $unit_build/reports/${stage}_${corner}_hold.rpt
  }
}
