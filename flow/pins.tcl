# PORTS BY NAME
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    set matched [lsort -dictionary $matched]
    if {$matched eq ""} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# EDGE PLACEMENT
# Pins are spread evenly over a band with half a step left at each end, and each goes onto
# the nearest track of its layer. Coordinates count from the die's south-west corner, so
# that both revisions give the west and east pins the same places.
proc place_on_edge {names edge low high layer} {
  set step [expr {($high - $low) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 [snap_to_track $along $::y_pitch]] }
      east  { set location [list $::die_width [snap_to_track $along $::y_pitch]] }
      south { set location [list [snap_to_track $along $::x_pitch] 0] }
      north { set location [list [snap_to_track $along $::x_pitch] $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc snap_to_track {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# WEST STREAM
# The low data half, the beat's control bits and the high data half run from south to
# north, so the control bits reach the input unit from the middle of the band.
set west_names [port_names {s_axis_tdata[*]}]
set west_names [concat [lrange $west_names 0 31] [port_names {s_axis_tvalid s_axis_tuser* s_axis_tlast}] \
  [lrange $west_names 32 end]]
lassign $::env(WEST_PIN_BAND) west_low west_high
if {$west_low < [lindex $middle_band 0] + $halo_y || $west_high > [lindex $middle_band 1] - $halo_y} {
  error "pins: the west band $west_low to $west_high um leaves the middle band $middle_band um"
}
place_on_edge $west_names west $west_low $west_high $::env(IO_HOR_LAYER)

# EAST STREAM
set east_names [port_names {m_axis_tdata[*]}]
set east_half [expr {[llength $east_names] / 2}]
set east_names [concat [lrange $east_names 0 [expr {$east_half - 1}]] \
  [port_names {m_axis_tvalid m_axis_tuser m_axis_tlast}] [lrange $east_names $east_half end]]
lassign $::env(EAST_PIN_BAND) east_low east_high
place_on_edge $east_names east $east_low $east_high $::env(IO_HOR_LAYER)

# CLOCK COLUMN
# clk on the north edge and scan_clk on the south edge share one column, so the clock
# multiplexer between them can stand near the middle of the block. The column is the die's
# centre line unless a north or south macro row reaches past it; it then stands one
# control pitch clear of that row's halo.
set control_pitch $::env(CONTROL_PIN_PITCH)
set clock_x [expr {$die_width / 2.0}]
foreach macro_east [list $table_east $factor_store_east] {
  set clear_x [expr {$macro_east + $halo_x + $control_pitch}]
  if {$clock_x < $clear_x} {
    set clock_x $clear_x
  }
}

# NORTH PINS
set north_names [port_names {clk rst_n}]
place_on_edge $north_names north $clock_x [expr {$clock_x + [llength $north_names] * $control_pitch}] \
  $::env(IO_VER_LAYER)

# SOUTH PINS
# The scan clock and the two mode pins follow the clock column, and each chain's input
# and output stand side by side over the rest of the south edge.
set south_control [port_names {scan_clk scan_en test_mode}]
set control_end [expr {$clock_x + [llength $south_control] * $control_pitch}]
place_on_edge $south_control south $clock_x $control_end $::env(IO_VER_LAYER)

set chain_names {}
foreach scan_input [port_names {scan_in[*]}] scan_output [port_names {scan_out[*]}] {
  lappend chain_names $scan_input $scan_output
}
place_on_edge $chain_names south $control_end [expr {$core_urx - $control_pitch}] $::env(IO_VER_LAYER)

# CLOCK MULTIPLEXER
# Left to the placer, the multiplexer went to the south edge beside scan_clk, and clk crossed
# the whole die to reach it before the tree began. It is fixed on the clock column at the
# middle of the core instead, where the tree's root serves both halves alike.
set clock_mux_cells {}
foreach inst [$block getInsts] {
  if {[string match "u_clock_mux.*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
    lappend clock_mux_cells $inst
  }
}
if {[llength $clock_mux_cells] != 1} {
  error "pins: one clock multiplexer cell expected, [llength $clock_mux_cells] found"
}
set clock_mux [lindex $clock_mux_cells 0]
set mux_row [expr {round((($core_lly + $core_ury) / 2.0 - $core_lly) / $row_height)}]
set mux_x [expr {$core_llx + round(($clock_x - $core_llx) / $site_width) * $site_width}]
set mux_y [expr {$core_lly + $mux_row * $row_height}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == round($mux_y * $dbu)} {
    $clock_mux setOrient [$row getOrient]
  }
}
$clock_mux setLocation [expr {round($mux_x * $dbu)}] [expr {round($mux_y * $dbu)}]
$clock_mux setPlacementStatus FIRM

# EVERY PORT PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: ports left without a place: [lrange $unplaced 0 9]"
}
