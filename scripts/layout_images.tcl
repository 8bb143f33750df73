# LIBRARIES AND LAYOUT
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF)

set prefix $::env(IMAGE_PREFIX)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# WHOLE BLOCK
save_image -area $die_box -width 2400 ${prefix}_block.png

# CELLS AND MACROS WITHOUT THE GRID
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $die_box -width 2400 ${prefix}_cells.png

# ESTIMATED CONGESTION
# The estimate needs every cell in place, so a floorplan gets none.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced == 0} {
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -area $die_box -width 2400 ${prefix}_rudy.png
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
}

# WEST EDGE AND BANKS
set west_box [lreplace $die_box 2 2 [expr {[lindex $die_box 2] * 0.4}]]
save_image -area $west_box -width 2000 ${prefix}_west.png

exit
