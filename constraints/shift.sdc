# SCAN CLOCK
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 0.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# TEST CONTROLS
# Shift mode. test_mode high makes the clock multiplexer pass scan_clk. scan_en is left free, so that
# the scan multiplexers, clock gate test enables and SRAM disables that it drives are timed.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 10.000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_clock -min 0.000 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_clock -max 10.000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.000 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The stream ports and the reset still reach registers through the scan multiplexers, so they take the
# scan port budget too.
set_input_delay {*}$scan_clock -max 10.000 [get_ports {rst_n s_axis_*}]
set_input_delay {*}$scan_clock -min 0.000 [get_ports {rst_n s_axis_*}]
set_output_delay {*}$scan_clock -max 10.000 [get_ports m_axis_*]
set_output_delay {*}$scan_clock -min 0.000 [get_ports m_axis_*]
