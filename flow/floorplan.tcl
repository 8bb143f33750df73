source [file join [file dirname [info script]] setup.tcl]

# GRID ROUNDING
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area + $macro_area}]

# SITE AND TRACK GRID
foreach lib [[ord::get_db] getLibs] {
  foreach lib_site [$lib getSites] {
    if {[$lib_site getName] eq "CoreSite"} {
      set site $lib_site
    }
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set x_pitch [microns [[$tech findLayer Metal2] getPitch]]
set y_pitch [microns [[$tech findLayer Metal1] getPitch]]

# CORE MARGIN
# The core's corner stands a whole number of sites and rows from the die's corner, as the
# rows need, so that the rows and their rails also fall on the routing grid.
set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]

# OUTLINE
# Revision A's die is aspect times wider than tall at the outline utilization. Solve
# (aspect H - 2 margin_x) (H - 2 margin_y) = core area for the die height H.
set aspect $::env(OUTLINE_ASPECT)
set outline_core_area [expr {$placed_area / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
set qa $aspect
set qb [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set qc [expr {4.0 * $margin_x * $margin_y - $outline_core_area}]
set outline_height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set core_width [snap_up [expr {$aspect * $outline_height - 2.0 * $margin_x}] $site_width]

# CORE HEIGHT OF THIS LEVEL
# Every level keeps revision A's width and south edge, and takes the fewest rows that
# bring the starting utilization down to the level's target.
set core_utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_rows [expr {int(ceil($placed_area / ($core_utilization * $core_width) / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set die_width [expr {$core_urx + $margin_x}]
set die_height [expr {$core_ury + $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# TRACKS
# Metal1 to Metal5 get the cells' grid (the site width across, the row's Metal1 pitch
# along) in both directions. The top metals keep the technology's own pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $::env(SIGNAL_LAYERS)

# MACROS, PINS, SCAN AND GRID
set flow_dir [file dirname [info script]]
source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir pdn.tcl]

# FLOORPLAN REPORT
set scan_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set scan_cell_area [expr {$scan_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "level                        %s" $::env(LEVEL)]
puts $report [format "die_um                       %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um                      %.2f x %.2f" $core_width $core_height]
puts $report [format "core_area_mm2                %.4f" [expr {$core_area / 1e6}]]
puts $report [format "rows                         %d" $core_rows]
puts $report [format "aspect_die                   %.4f" [expr {$die_width / $die_height}]]
puts $report [format "cell_area_synth_mm2          %.4f" [expr {$cell_area / 1e6}]]
puts $report [format "macro_area_mm2               %.4f" [expr {$macro_area / 1e6}]]
puts $report [format "utilization_start_pct        %.2f" [expr {100.0 * $placed_area / $core_area}]]
puts $report [format "cell_area_scan_mm2           %.4f" [expr {$scan_cell_area / 1e6}]]
puts $report [format "utilization_scan_pct         %.2f" [expr {100.0 * ($scan_cell_area + $macro_area) / $core_area}]]
puts $report [format "scan_flops                   %d" $scan_flop_count]
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan.rpt]

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
