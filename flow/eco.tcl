source [file join [file dirname [info script]] setup.tcl]
source $::env(PNR_HOOKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR ON THE ROUTED DESIGN
# Estimates before routing see neither the detours round the SRAM channels' ends nor the
# sharper edges at the SRAMs' write-data pins, whose hold arcs grow with them. Slew, load,
# setup and hold are therefore repaired once more on extracted wires, at both corners, and
# the nets that change are routed again, in rounds that are kept only where they gain.
# Hold keeps the 0.1 ns margin that hold into these macros needs. Setup keeps 0.3 ns and
# slew and load 15% in hand, because sign-off's slow corner takes the nominal extraction's
# capacitance times 1.12, which cost the bank multiplexer's long wires 0.4 ns. With the
# balanced tree of release 1.2, 0.2 ns left revision B's LLR minimum paths at +0.107 ns
# in sign-off.
# The repair also takes the wire capacitance of the nets near its target 12% higher, as
# sign-off's slow corner does. Without that, the LLR minimum paths kept chains of
# sg13g2_buf_1 repeaters that each drive 45 to 65 fF, which the nominal extraction read
# at +0.33 ns and sign-off at +0.25 ns; a margin of 0.45 or 0.5 ns instead of the
# reserve left revision A at +0.34 and +0.32 ns (runs/clock_tree.rst, LLR setup margin).
remove_fillers
routed_repair 0.3 0.1 15 12

# FILL
# Plain fill cells only, because decap cells break the Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ROUTER'S RULE CHECK
# The whole routed design with its fill, as one area.
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc.rpt

# DATABASE
# Written before the extraction below, which would drop the router's patches.
write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(RESULTS_DIR)/eco.v

# TIMING AT BOTH CORNERS
read_extracted_wires $::env(RESULTS_DIR)/eco.spef
set report_file $::env(REPORTS_DIR)/eco.rpt
report_design_area > $report_file
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
puts [exec head -n 8 $report_file]
