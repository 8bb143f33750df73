# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) run from the one core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# Metal1 rails match the cells' own 0.44 um rails. TopMetal1 and TopMetal2 straps of
# 2.2 um stand 75.6 um apart (20 rows), so each rail is fed at least every 75.6 um, each
# 416.64 um SRAM is crossed five times by each supply, and a rail's own drop between two
# feeds stays far under a millivolt.
set rail_width 0.44
set top_width 2.2
set top_pitch 75.6
set top_offset 13.6

# Over an SRAM, VDD! reaches only the lowest 38.8 um of the periphery and VDDARRAY! only
# the array above 45.5 um, on Metal4 columns 11.24 um apart. Metal5 pairs every 16.8 um
# (40 tracks) put at least two straps of each supply across each of those bands, in
# either orientation, and leave three quarters of Metal5 over the SRAMs free.
set sram_strap_width 2.0
set sram_strap_pitch 16.8
set sram_strap_offset 4.2

# CORE GRID
# The TopMetal2 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross each SRAM's Metal4 supply columns and rise to the core's TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
