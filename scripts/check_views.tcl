set_thread_count 1
set mode $::env(MODE)
set corner $::env(CORNER)

# CHECKED PORTS
# The stream ports and the reset against clk in func, and the scan ports too against
# scan_clk in shift.
set checked_inputs [dict get {func {s_axis_* rst_n} shift {s_axis_* rst_n scan_in* scan_en}} $mode]
set checked_outputs [dict get {func {m_axis_*} shift {m_axis_* scan_out*}} $mode]

# LIBRARIES AND LAYOUT
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_view [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_view.lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# Only the mode's clocks, case analysis and exceptions are kept. Port budgets, drive, load,
# derates and uncertainty are left out, as write_timing_model leaves them out, so that each
# figure below is the block's own arc.
set source_file [open $::env(SDC)]
set kept {}
foreach line [split [read $source_file] "\n"] {
  if {![regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load|set_timing_derate|set_clock_uncertainty)\s} $line]} {
    lappend kept $line
  }
}
close $source_file
set bare_sdc $::env(WORK_DIR)/${mode}_$corner.sdc
set bare_file [open $bare_sdc w]
puts $bare_file [join $kept "\n"]
close $bare_file
read_sdc $bare_sdc

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "check_views: $mode has [llength $clocks] clocks, not one"
}
set clock [lindex $clocks 0]
set clock_name [get_name $clock]
set period [get_property $clock period]

proc port_list {patterns direction} {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "check_views: no port matches $pattern"
    }
    foreach port $matched {
      if {[get_property $port direction] ne $direction} {
        error "check_views: [get_full_name $port] is no $direction"
      }
      lappend ports $port
    }
  }
  return $ports
}
set inputs [port_list $checked_inputs input]
set outputs [port_list $checked_outputs output]

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set figures_file [open $::env(OUT).tmp w]
puts $figures_file "clock $clock_name $period"

# CLOCK TO OUTPUT
# The latest arrival at each output after the clock's edge, launched by the registers alone
# and with no outside load. The port's own net load goes with it, since the model's table
# gives that arrival at that load.
set_output_delay 0 -clock $clock_name $outputs
foreach port $outputs {
  set name [get_full_name $port]
  sta::with_output_to_variable text [list report_net -digits 6 $name]
  if {![regexp {Total capacitance:\s*([0-9.eE+-]+)} $text -> load]} {
    error "check_views: no net load for $name"
  }
  foreach edge {rise fall} {
    set slack [worst_slack -${edge}_to $port -path_delay max]
    set arrival [expr {$slack eq "" ? "none" : [format %.6f [expr {$period - $slack}]]}]
    puts $figures_file "output $name $edge $arrival $load"
  }
}
unset_output_delay -clock $clock_name $outputs

# SETUP AND HOLD
# Each input changes at the clock's edge. Its setup is the period less its setup slack, and
# its hold is its hold slack negated.
set_input_delay 0 -clock $clock_name $inputs
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set slack [worst_slack -${edge}_from $port -path_delay max]
    set setup [expr {$slack eq "" ? "none" : [format %.6f [expr {$period - $slack}]]}]
    set slack [worst_slack -${edge}_from $port -path_delay min]
    set hold [expr {$slack eq "" ? "none" : [format %.6f [expr {-$slack}]]}]
    puts $figures_file "setup $name $edge $setup"
    puts $figures_file "hold $name $edge $hold"
  }
}
puts $figures_file "end"
close $figures_file
file rename -force $::env(OUT).tmp $::env(OUT)
