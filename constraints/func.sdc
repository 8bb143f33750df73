# CORE CLOCK
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# TEST CONTROLS
# Functional mode. test_mode low makes the clock multiplexer pass clk, and scan_en low makes every scan
# multiplexer pass its functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# WEST STREAM AND RESET
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 2.700 [get_ports s_axis_*]
set_input_delay {*}$core_clock -min 0.000 [get_ports s_axis_*]
set_input_delay {*}$core_clock -max 3.300 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.000 [get_ports rst_n]

# EAST STREAM
set_output_delay {*}$core_clock -max 3.300 [get_ports m_axis_*]
set_output_delay {*}$core_clock -min 0.000 [get_ports m_axis_*]

# SCAN PORTS
# The tester drives and samples the scan ports only in shift, so here they have no budget. Their paths
# to and from the chains' end registers are still bounded by one period, without a hold check.
# Bound from each scan input to the first register of its chain.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports scan_in*]
# No hold check on a scan input, which holds still in this mode.
set_false_path -hold -from [get_ports scan_in*]
# Bound from the last register of each chain to its scan output.
set_max_delay -ignore_clock_latency 6.666 -to [get_ports scan_out*]
# No hold check on a scan output, which nobody samples in this mode.
set_false_path -hold -to [get_ports scan_out*]
