# CORE CLOCK
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.200 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# SCAN CLOCK
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 0.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# CLOCK MULTIPLEXER
# Layout builds and repairs both modes at once, so test_mode and scan_en stay free here, unlike in the
# sign-off modes. The multiplexer passes one clock at a time, so no path runs between the two.
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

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
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 10.000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_clock -min 0.000 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_clock -max 10.000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.000 [get_ports scan_out*]
