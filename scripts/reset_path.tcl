# RESET PATHS
# The worst setup and hold paths from the rst_n pin, at one corner, on a final layout with its
# view SPEF and standalone func SDC (make reset-paths): the east port registers take rst_n itself.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set corner $::env(CORNER)
set libs [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libs $corner] cell_pvt sram_pvt
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_pvt}.lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_${sram_pvt}.lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def build/$level/final.def
read_sdc build/$level/views/${level}_func.sdc
read_spef build/$level/views/${level}_${corner}.spef
set_propagated_clock [all_clocks]
report_checks -from [get_ports rst_n] -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -from [get_ports rst_n] -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -from [get_ports rst_n] -to [get_pins -hierarchical *m_axis_tvalid*/D] -path_delay max -fields {fanout cap slew}
