source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# HOLD REPAIR ON THE ROUTED DESIGN
# With extracted wires the SRAMs' write-data pins see sharper edges and longer hold arcs than
# the estimates showed, so hold is repaired once more on the routed design, with the margin
# that hold into these macros needs.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# TIMING AT THE SLOW CORNER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report_file $::env(REPORTS_DIR)/eco.rpt
report_design_area > $report_file
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout >> $report_file
report_checks -path_delay max -group_path_count 10 -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
puts [exec head -n 8 $report_file]

write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def
