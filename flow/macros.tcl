# SRAMS BY MASTER AND PATH
# Instances are sorted by the numbers in their names (bank, pair, half), so that the
# generate indices of the RTL decide which macro goes where.
proc macros_under {master_name path expected} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${path}*" [$inst getName]]} {
      set indices [regexp -all -inline {[0-9]+} [$inst getName]]
      lappend found [list $indices [$inst getName] $inst]
    }
  }
  if {[llength $found] != $expected} {
    error "macros: $expected instances of $master_name under $path expected, [llength $found] found"
  }
  set sorted {}
  foreach entry [lsort -command compare_indices $found] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

proc compare_indices {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return [string compare [lindex $a 1] [lindex $b 1]]
}

set buffer_macros [macros_under RM_IHPSG13_1P_256x32_c2_bm_bist u_vector_buffer 16]
set factor_macros [macros_under RM_IHPSG13_1P_256x32_c2_bm_bist u_factor_store 2]
set table_macro [lindex [macros_under RM_IHPSG13_1P_256x48_c2_bm_bist u_list 1] 0]

# MACRO SIZES AND SPACING
set buffer_master [[lindex $buffer_macros 0] getMaster]
set macro_width [microns [$buffer_master getWidth]]
set macro_height [microns [$buffer_master getHeight]]
set table_width [microns [[$table_macro getMaster] getWidth]]
set manufacturing_grid [microns [$tech getManufacturingGrid]]

# Metal2 comes within 0.025 um and NWell within 0 um of a macro's edge, so abutted copies
# would break the Metal2 spacing (0.21 um) and the NWell space (0.62 um). Macros keep
# MACRO_SPACING apart, on whole sites across and on the manufacturing grid along.
set spacing_x [snap_up $::env(MACRO_SPACING) $site_width]
set spacing_y [snap_up $::env(MACRO_SPACING) $manufacturing_grid]
set channel $::env(MACRO_CHANNEL)
set middle_gap [expr {max([snap_up $::env(BANK_MIDDLE_CORRIDOR) $site_width], $spacing_x)}]
set bank_width [expr {2.0 * $macro_width + $middle_gap}]

# CORRIDORS
# The macro rows close Metal2 to Metal4, so nets between a channel and the middle band can
# only pass a row at its ends or between its two halves. The banks stand a corridor's width
# east of the core's west edge, their halves a second corridor apart, and placement
# blockages keep both corridors beside the rows for those wires.
set corridor [snap_up $::env(BANK_WEST_CORRIDOR) $site_width]
set bank_west [expr {$core_llx + $corridor}]

# PLACEMENT PROC
proc place_sram {inst x y orient} {
  set grid [microns [$::tech getManufacturingGrid]]
  set x [snap_down $x $grid]
  set y [snap_down $y $grid]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# VECTOR BUFFER BANKS
# Bank 0 sits in the north-west corner and bank 1 in the south-west corner. A bank holds
# four pairs, one row each, with half 0 on the west. Counted from the core edge inwards,
# rows 0 and 1 face each other across a channel, with R0 above MX so that both rows'
# pins open into it, then rows 1 and 2 stand back to back, and rows 2 and 3 face each
# other across the second channel.
set north_row_y [list [expr {$core_ury - $macro_height}]]
lappend north_row_y [expr {[lindex $north_row_y 0] - $channel - $macro_height}]
lappend north_row_y [expr {[lindex $north_row_y 1] - $spacing_y - $macro_height}]
lappend north_row_y [expr {[lindex $north_row_y 2] - $channel - $macro_height}]
set north_row_orient {R0 MX R0 MX}

set south_row_y [list $core_lly]
lappend south_row_y [expr {[lindex $south_row_y 0] + $macro_height + $channel}]
lappend south_row_y [expr {[lindex $south_row_y 1] + $macro_height + $spacing_y}]
lappend south_row_y [expr {[lindex $south_row_y 2] + $macro_height + $channel}]
set south_row_orient {MX R0 MX R0}

foreach bank {0 1} row_y [list $north_row_y $south_row_y] row_orient [list $north_row_orient $south_row_orient] {
  foreach pair {0 1 2 3} {
    foreach half {0 1} {
      set inst [lindex $buffer_macros [expr {8 * $bank + 2 * $pair + $half}]]
      set x [expr {$bank_west + $half * ($macro_width + $middle_gap)}]
      place_sram $inst $x [lindex $row_y $pair] [lindex $row_orient $pair]
    }
  }
}

# FACTOR STORE AND TABLE
# The factor store continues the south bank's outer row along the south edge, pins up,
# and the table continues the north bank's outer row along the north edge, pins down.
foreach inst $factor_macros half {0 1} {
  set x [expr {$bank_west + $bank_width + $spacing_x + $half * ($macro_width + $spacing_x)}]
  place_sram $inst $x $core_lly MX
}
place_sram $table_macro [expr {$bank_west + $bank_width + $spacing_x}] [expr {$core_ury - $macro_height}] R0

# MIDDLE BAND
set north_bank_bottom [lindex $north_row_y 3]
set south_bank_top [expr {[lindex $south_row_y 3] + $macro_height}]
set middle_band [list $south_bank_top $north_bank_bottom]
if {$north_bank_bottom - $south_bank_top < 4.0 * $row_height} {
  error "macros: the banks leave no middle band ($south_bank_top to $north_bank_bottom um)"
}
set factor_store_east [expr {$bank_west + $bank_width + $spacing_x + 2.0 * $macro_width + $spacing_x}]
set table_east [expr {$bank_west + $bank_width + $spacing_x + $table_width}]
if {$factor_store_east > $core_urx || $table_east > $core_urx} {
  error "macros: the south or north macro row is wider than the core"
}

# ROWS AROUND THE MACROS
# The halo keeps cells, with their Metal1 and Metal2 pins, off the macros' pin row so that
# every macro pin can be reached on Metal2.
lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# CHANNEL DENSITY
# A channel carries about 300 macro pins and the bank's read and write buses along its
# length. Its registers and read multiplexers need under a fifth of its rows, so a cap
# keeps the rest of the logic out and leaves the Metal2 and Metal3 tracks to those wires.
set channel_boxes {}
foreach lower {1 3} upper {0 2} {
  lappend channel_boxes [list $bank_west [expr {[lindex $north_row_y $lower] + $macro_height}] \
    [expr {$bank_west + $bank_width}] [lindex $north_row_y $upper]]
}
foreach lower {0 2} upper {1 3} {
  lappend channel_boxes [list $bank_west [expr {[lindex $south_row_y $lower] + $macro_height}] \
    [expr {$bank_west + $bank_width}] [lindex $south_row_y $upper]]
}
foreach box $channel_boxes {
  create_blockage -region $box -max_density $::env(MACRO_CHANNEL_DENSITY)
}

# CORRIDOR BLOCKAGES
# The middle corridor is blocked only beside the rows, since inside a channel it is channel.
if {$corridor > 0} {
  create_blockage -region [list $core_llx $core_lly $bank_west $south_bank_top]
  create_blockage -region [list $core_llx $north_bank_bottom $bank_west $core_ury]
}
set middle_west [expr {$bank_west + $macro_width}]
set middle_east [expr {$middle_west + $middle_gap}]
foreach row_y [expr {$middle_gap > $spacing_x ? [list $north_row_y $south_row_y] : {}}] {
  create_blockage -region [list $middle_west [lindex $row_y 0] $middle_east [expr {[lindex $row_y 0] + $macro_height}]]
  create_blockage -region [list $middle_west [lindex $row_y 3] $middle_east [expr {[lindex $row_y 3] + $macro_height}]]
  set back_low [expr {min([lindex $row_y 1], [lindex $row_y 2])}]
  set back_high [expr {max([lindex $row_y 1], [lindex $row_y 2]) + $macro_height}]
  create_blockage -region [list $middle_west $back_low $middle_east $back_high]
}

# STRIPS EAST OF THE BANKS
# Nets between the middle band and the south or north take the banks' east ends, where cells
# against a macro's edge leave the half-blocked gcells there no room. A strip beside the inner
# rows is kept free of cells. The channel exits stay open for the bank logic, and the outer
# rows continue into the factor store and the table.
set bank_east [expr {$bank_west + $bank_width}]
set strip_east [expr {$bank_east + $::env(BANK_EAST_STRIP)}]
foreach row_y [list $north_row_y $south_row_y] {
  create_blockage -region [list $bank_east [lindex $row_y 3] $strip_east [expr {[lindex $row_y 3] + $macro_height}]]
  set back_low [expr {min([lindex $row_y 1], [lindex $row_y 2])}]
  set back_high [expr {max([lindex $row_y 1], [lindex $row_y 2]) + $macro_height}]
  create_blockage -region [list $bank_east $back_low $strip_east $back_high]
}
