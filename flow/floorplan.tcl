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

# OUTLINE
# Each level's die and core are fixed figures, derived from the frozen netlist in the
# specification, so that an ECO that adds cells moves neither the outline nor the pins.
# The core's corner must stand a whole number of sites and rows from the die's corner, so
# that the rows and their rails fall on the routing grid.
lassign $::env(DIE_AREA) die_llx die_lly die_urx die_ury
lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
foreach {value grid name} [list $core_llx $site_width "core's west edge" $core_lly $row_height "core's south edge" \
    [expr {$core_urx - $core_llx}] $site_width "core width" [expr {$core_ury - $core_lly}] $row_height "core height"] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} {
    error "floorplan: the $name, $value um, is off the grid of $grid um"
  }
}
set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set core_rows [expr {round($core_height / $row_height)}]

initialize_floorplan -site CoreSite \
  -die_area [list $die_llx $die_lly $die_urx $die_ury] \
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
