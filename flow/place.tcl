source [file join [file dirname [info script]] setup.tcl]

set stage $::env(PLACE_STAGE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# GLOBAL PLACEMENT
# The placer takes the global router's layer adjustments, so that it makes room for wires
# against the capacities that routing will have.
if {$stage eq "place_global"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

# SCAN CHAINS
if {$stage eq "place_stitch"} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

# DESIGN REPAIR
# Each switching port first gets a buffer of its own beside its pin, so that the outside sees
# one known load and drive and the logic never sees the port's wire (the clock inputs are
# left to the tree). Each tie output then gets a tie cell for every load, beside it, so that
# the many SRAM inputs tied off in the wrappers take no long nets from one tie cell.
# repair_design then buffers long nets, scan_en among them, and mends slew, load and fanout.
# The placement estimate runs wires straight across the SRAMs, which close Metal2 to
# Metal4, so a net from a channel to the middle band reads far shorter than it routes
# round the channel's mouth. A second repair on global routes mends those nets too.
if {$stage eq "place_repair"} {
  estimate_parasitics -placement
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
  repair_tie_fanout sg13g2_tielo/L_LO
  repair_tie_fanout sg13g2_tiehi/L_HI
  repair_design -slew_margin 15 -cap_margin 15
  global_route -allow_congestion
  estimate_parasitics -global_routing
  repair_design -slew_margin 15 -cap_margin 15
}

# DETAILED PLACEMENT
# The legalizer takes a partial blockage for a full one and would empty the SRAM channels,
# so the density caps that shaped global placement are removed first.
if {$stage eq "place_detail"} {
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
  detailed_placement
  improve_placement
  check_placement -verbose
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/$stage.rpt
report_design_area > $report_file
report_worst_slack -max -digits 3 >> $report_file
report_wns -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout >> $report_file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -digits 3 >> $report_file
puts [exec head -n 12 $report_file]

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def

# CONGESTION AND TIMING ON GLOBAL ROUTES
# A global route of the placed design, for its congestion and for timing with routed
# wires; the saved database carries no routes.
if {$stage eq "place_detail"} {
  log_begin $::env(REPORTS_DIR)/place_congestion.rpt
  global_route -allow_congestion -verbose
  log_end
  estimate_parasitics -global_routing
  set report_file $::env(REPORTS_DIR)/place_detail_routed.rpt
  report_worst_slack -max -digits 3 > $report_file
  report_wns -digits 3 >> $report_file
  report_tns -digits 3 >> $report_file
  report_checks -path_delay max -format end -group_path_count 20 -digits 3 >> $report_file
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_file
}
