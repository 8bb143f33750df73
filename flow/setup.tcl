# THREADS
set_thread_count $::env(LAYOUT_THREADS)

# KIT PATHS
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one as well, as sign-off judges
# them. The SRAMs' fast view is at -55 C, the cells' at -40 C; both are the kit's fastest.
define_corners slow fast
read_liberty -corner slow $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# DESIGN
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  # The platform's technology LEF names the TopVia rules as sign-off reads them back from the DEF.
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit_ref/sg13g2_sram/lef/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# DERATES AND CONSTRAINTS
# The 5% derates come first, so that those of the SDC take their place where it has any.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_sdc $::env(SDC)

# FLOW SLEW LIMIT
# Long data nets are buffered to 1.2 ns edges, not just to the cells' 2.5 ns limit: weak
# buffers at the limit on the bank multiplexer's 1.3 mm wires lost 0.4 ns at sign-off's
# slow corner, which takes 12% more capacitance than the flow's extraction.
set_max_transition 1.2 [current_design]

# WIRES
source $platform_dir/setRC.tcl

# CELLS KEPT OUT OF REPAIR
# The platform bars these: the clock gates stay as the RTL placed them, and sighold and
# dfrbp_2 are not for general use.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# DATABASE HANDLES
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED WIRES
# Extraction of the routed metal, brought to the timer through a SPEF file for both corners.
proc read_extracted_wires {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
