# LAYOUT AND CONSTRAINTS
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$::env(STAGE) eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {$::env(STAGE) eq "routed"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# PATH GROUPS
# The engines' enumeration loop ends at the step registers of each engine, and the minimum
# over the engines at the LLR unit's minimum registers.
set groups [dict create \
  engine_loop {g_engine*.u_engine.point_*} \
  llr_minimum {u_llr.minimum*}]

dict for {name pattern} $groups {
  set pins [get_pins -quiet "$pattern/D"]
  if {[llength $pins] == 0} {
    puts "FAIL $name: no register matches $pattern"
    exit 1
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL $name: no timed path"
    exit 1
  }
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%s %s slow corner: %d endpoints, worst slack %.3f ns, arrival %.3f ns, %s to %s" \
    $name $::env(STAGE) [llength $pins] $slack $arrival $start $end]
}
