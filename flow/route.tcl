source [file join [file dirname [info script]] setup.tcl]

set stage $::env(ROUTE_STAGE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# PROPAGATED CLOCKS
# Stages after the tree read the SDC again with the tree built, so that clocks propagate and
# the port budgets count from the mean arrival.
if {$stage ne "cts"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaves take clusters of 8 at most.
# After the tree the SDC is read again, so that the port budgets count from the mean arrival.
if {$stage eq "cts"} {
  clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets
  repair_timing -setup -repair_tns 100
  # Hold into the SRAMs needs a margin, since their hold arcs grow with the input slew.
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  check_placement -verbose
}

# GLOBAL ROUTE
# Crowded Metal2 slows the detailed router most, so the lower layers keep more room.
if {$stage eq "route_global"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  # The router keeps the report's name for the later incremental routes, which would write
  # over it, and writes none for a route without overflow, so the first route's report is
  # copied at once.
  set router_report $::env(REPORTS_DIR)/router_congestion.rpt
  set congestion_report $::env(REPORTS_DIR)/route_global_congestion.rpt
  file delete -force $router_report $congestion_report
  global_route -congestion_iterations 50 -congestion_report_file $router_report -verbose
  if {[file exists $router_report]} {
    file copy $router_report $congestion_report
  } else {
    close [open $congestion_report w]
  }
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# DETAILED ROUTE AND FILL
# Plain fill cells only, because decap cells break the Metal1 spacing rule M1.b.
if {$stage eq "route_detail"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 50
  detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

# DATABASE
# Written before any extraction, which would drop the router's patches.
write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def

# TIMING AT BOTH CORNERS
if {$stage eq "route_detail"} {
  read_extracted_wires $::env(RESULTS_DIR)/$stage.spef
} elseif {$stage eq "route_global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report_file $::env(REPORTS_DIR)/$stage.rpt
report_design_area > $report_file
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
puts [exec head -n 8 $report_file]
