# TARGETS
# From the Crieff-SD detector specification: Floorplan, Clocks and modes, and Units.
set level $::env(LEVEL)
set target_aspect 1.6
set target_utilization [dict get {crieff_sd 52.0 crieff_sd_revb 58.0} $level]
set utilization_tolerance 1.0
set aspect_tolerance 0.01
set west_band {670.0 880.0}
set east_band {500.0 1200.0}
set channel_target 80.0
set channel_tolerance 1.0
set adjacent_gap 20.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal2
set chain_target 16
set buffer_master 256x32
set table_master 256x48

# RESULTS
set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# LIBRARIES AND LAYOUT
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# DIE ASPECT
if {$level eq "crieff_sd"} {
  set aspect [expr {$die_width / $die_height}]
  verdict die_aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
    [format "%.2f x %.2f um, %.4f wide for tall (target %.1f)" $die_width $die_height $aspect $target_aspect]
}

# STARTING UTILIZATION
# Cells of the synthesized netlist, before scan and repair, plus the macros, over the core.
set netlist [open $::env(NETLIST)]
set netlist_area 0.0
set netlist_instances 0
set unknown_masters {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      lappend unknown_masters $master_name
      continue
    }
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr netlist_instances
  }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $netlist_area / $core_area}]
verdict netlist_read [expr {$netlist_instances > 0 && [llength $unknown_masters] == 0}] \
  "$netlist_instances instances, masters not in the LEFs: [lsort -unique $unknown_masters]"
verdict start_utilization \
  [expr {$utilization <= $target_utilization && $utilization >= $target_utilization - $utilization_tolerance}] \
  [format "%.2f%% (target %.1f%%, at most %.1f under)" $utilization $target_utilization $utilization_tolerance]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO placed utilization %.2f%%, core %.2f x %.2f um" \
  [expr {100.0 * $placed_area / $core_area}] [um [$core dx]] [um [$core dy]]]

# MACROS BY MASTER AND PATH
set buffer_macros {}
set factor_macros {}
set table_macros {}
set other_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {[string match "*$buffer_master*" $master_name] && [string match u_vector_buffer* $name]} {
    lappend buffer_macros $inst
  } elseif {[string match "*$buffer_master*" $master_name] && [string match u_factor_store* $name]} {
    lappend factor_macros $inst
  } elseif {[string match "*$table_master*" $master_name] && [string match u_list* $name]} {
    lappend table_macros $inst
  } else {
    lappend other_macros $inst
  }
}
verdict macro_count [expr {[llength $buffer_macros] == 16 && [llength $factor_macros] == 2 \
  && [llength $table_macros] == 1 && [llength $other_macros] == 0}] \
  "vector buffer [llength $buffer_macros] of 16, factor store [llength $factor_macros] of 2,\
  table [llength $table_macros] of 1, others [llength $other_macros]"

# MACRO ORIENTATION AND PLACE
set bad_orient {}
set outside {}
set macros [concat $buffer_macros $factor_macros $table_macros $other_macros]
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend outside [$inst getName]
  }
}
verdict macro_orientation [expr {[llength $bad_orient] == 0}] "not R0 or MX: [lrange $bad_orient 0 4]"
verdict macro_inside_core [expr {[llength $outside] == 0}] "outside the core or not fixed: [lrange $outside 0 4]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] "overlapping pairs: [lrange $overlaps 0 2]"

# PIN SIDE OF A MACRO
# The kit's SRAMs have every signal pin on their south edge in R0, so an R0 macro faces
# south and an MX macro faces north.
proc facing {inst} {
  expr {[$inst getOrient] eq "R0" ? "south" : "north"}
}

# VECTOR BUFFER BANKS
# Each corner holds one bank of four rows of two macros. Counted from the core edge, rows
# 0 and 1 face each other across a channel, rows 1 and 2 stand back to back, and rows 2
# and 3 face each other across the second channel.
proc name_numbers {inst} {
  regexp -all -inline {[0-9]+} [$inst getName]
}

proc numbers_differing {a b} {
  set count 0
  foreach x $a y $b {
    if {$x ne $y} {
      incr count
    }
  }
  return $count
}

set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach corner {north south} {
  set bank {}
  foreach inst $buffer_macros {
    set box [$inst getBBox]
    if {($corner eq "north") == ([$box yMin] > $core_mid_y)} {
      lappend bank $inst
    }
  }
  set rows {}
  foreach inst $bank {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set row_keys [lsort -integer [dict keys $rows]]
  if {$corner eq "north"} {
    set row_keys [lreverse $row_keys]
  }
  set shape_ok [expr {[llength $bank] == 8 && [llength $row_keys] == 4}]
  foreach key $row_keys {
    if {[llength [dict get $rows $key]] != 2} {
      set shape_ok 0
    }
  }
  verdict bank_${corner}_shape $shape_ok "[llength $bank] macros in [llength $row_keys] rows (8 in 4 rows of 2)"
  if {!$shape_ok} {
    continue
  }

  set west_x [$core xMax]
  set edge_ok 1
  foreach inst $bank {
    set west_x [expr {min($west_x, [[$inst getBBox] xMin])}]
  }
  set outer_row [dict get $rows [lindex $row_keys 0]]
  set outer_box [[lindex $outer_row 0] getBBox]
  if {$corner eq "north"} {
    set edge_ok [expr {[$outer_box yMax] == [$core yMax]}]
  } else {
    set edge_ok [expr {[$outer_box yMin] == [$core yMin]}]
  }
  set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
  set corridor_x [expr {[$core xMin] + round($::env(BANK_WEST_CORRIDOR) * $::dbu)}]
  verdict bank_${corner}_corner [expr {$edge_ok && abs($west_x - $corridor_x) < $site_dbu}] \
    "west edge [um $west_x] (the corridor's east side at [um $corridor_x]), outer row against the core's $corner edge: $edge_ok"

  # Facing and spacing, row by row from the core edge inwards.
  set inward [expr {$corner eq "north" ? "south" : "north"}]
  set want_facing [list $inward $corner $inward $corner]
  set facing_ok 1
  set gaps {}
  set pair_ok 1
  set bank_numbers {}
  for {set row 0} {$row < 4} {incr row} {
    set row_macros [dict get $rows [lindex $row_keys $row]]
    foreach inst $row_macros {
      if {[facing $inst] ne [lindex $want_facing $row]} {
        set facing_ok 0
      }
      lappend bank_numbers [name_numbers $inst]
    }
    if {[numbers_differing [name_numbers [lindex $row_macros 0]] [name_numbers [lindex $row_macros 1]]] != 1} {
      set pair_ok 0
    }
    if {$row > 0} {
      set this_box [[lindex $row_macros 0] getBBox]
      set last_box [[lindex [dict get $rows [lindex $row_keys [expr {$row - 1}]]] 0] getBBox]
      if {$corner eq "north"} {
        lappend gaps [um [expr {[$last_box yMin] - [$this_box yMax]}]]
      } else {
        lappend gaps [um [expr {[$this_box yMin] - [$last_box yMax]}]]
      }
    }
  }
  set one_bank 1
  foreach a $bank_numbers {
    foreach b $bank_numbers {
      if {[numbers_differing $a $b] > 2} {
        set one_bank 0
      }
    }
  }
  verdict bank_${corner}_facing $facing_ok "rows from the core edge face $want_facing (R0 over MX)"
  lassign $gaps channel_outer back_gap channel_inner
  verdict bank_${corner}_channels [expr {abs($channel_outer - $channel_target) <= $channel_tolerance \
    && abs($channel_inner - $channel_target) <= $channel_tolerance && $back_gap >= 0 && $back_gap <= 5.0}] \
    [format "channels %.2f and %.2f um (target %.0f), back to back %.2f um" \
    $channel_outer $channel_inner $channel_target $back_gap]
  verdict bank_${corner}_pairs [expr {$pair_ok && $one_bank}] \
    "each row one pair, the corner one bank, by the numbers in the instance names"
  set bank_east($corner) [$outer_box xMax]
  foreach inst $outer_row {
    set bank_east($corner) [expr {max($bank_east($corner), [[$inst getBBox] xMax])}]
  }
}

# FACTOR STORE AND TABLE
# The factor store lies against the south edge just east of the south bank, pins up; the
# table against the north edge just east of the north bank, pins down.
foreach group {factor table} corner {south north} want {north south} {
  set group_macros [expr {$group eq "factor" ? $factor_macros : $table_macros}]
  if {[llength $group_macros] == 0 || ![info exists bank_east($corner)]} {
    verdict ${group}_place 0 "no macros or no $corner bank to stand against"
    continue
  }
  set ok 1
  set west_x [$core xMax]
  foreach inst $group_macros {
    set box [$inst getBBox]
    set west_x [expr {min($west_x, [$box xMin])}]
    if {[facing $inst] ne $want} {
      set ok 0
    }
    if {$corner eq "south" && [$box yMin] != [$core yMin]} {
      set ok 0
    }
    if {$corner eq "north" && [$box yMax] != [$core yMax]} {
      set ok 0
    }
  }
  set gap [um [expr {$west_x - $bank_east($corner)}]]
  verdict ${group}_place [expr {$ok && $gap >= 0 && $gap <= $adjacent_gap}] \
    [format "against the %s edge facing %s: %d, %.2f um east of the %s bank" $corner $want $ok $gap $corner]
}

# KEEP-OUTS
# No cell lies in a macro's halo (the flow's MACRO_HALO) or in a hard placement blockage.
lassign $::env(MACRO_HALO) halo_x halo_y
set keep_out {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}] [$inst getName]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
  }
}
set intruders {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach area $keep_out {
    lassign $area x1 y1 x2 y2 owner
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend intruders "[$inst getName] in $owner"
      break
    }
  }
}
verdict cells_placed [expr {$unplaced == 0}] "$unplaced cells without a place"
verdict keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells in halos or blockages: [lrange $intruders 0 2]"

# PINS
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return $boxes
}

proc edge_of {box} {
  lassign $box x1 y1 x2 y2
  set die $::die
  set edges {}
  if {$x1 == [$die xMin]} { lappend edges west }
  if {$x2 == [$die xMax]} { lappend edges east }
  if {$y1 == [$die yMin]} { lappend edges south }
  if {$y2 == [$die yMax]} { lappend edges north }
  return $edges
}

set side_rules {
  {s_axis_*} west
  {m_axis_*} east
  {clk} north
  {rst_n} north
  {scan_clk} south
  {scan_en} south
  {test_mode} south
  {scan_in*} south
  {scan_out*} south
}
set pin_faults {}
set band_faults {}
set layer_faults {}
set north_x {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set boxes [pin_box $bterm]
  if {[llength $boxes] != 1} {
    lappend pin_faults "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set side ""
  foreach {pattern rule_side} $side_rules {
    if {[string match $pattern $name]} {
      set side $rule_side
      break
    }
  }
  if {$side eq "" || [edge_of $box] ne $side} {
    lappend pin_faults "$name on [edge_of $box], wants [expr {$side eq {} ? {no port of this name} : $side}]"
    continue
  }
  lassign $box x1 y1 x2 y2 layer
  set direction [[$tech findLayer $layer] getDirection]
  if {$layer ni $signal_layers || ($side in {west east} && $direction ne "HORIZONTAL") \
    || ($side in {north south} && $direction ne "VERTICAL")} {
    lappend layer_faults "$name on $layer"
  }
  if {$side eq "west" && ([um $y1] < [lindex $west_band 0] || [um $y2] > [lindex $west_band 1])} {
    lappend band_faults [format "%s at %.2f to %.2f um" $name [um $y1] [um $y2]]
  }
  if {$side eq "east" && ([um $y1] < [lindex $east_band 0] || [um $y2] > [lindex $east_band 1])} {
    lappend band_faults [format "%s at %.2f to %.2f um" $name [um $y1] [um $y2]]
  }
  foreach inst $macros {
    set macro_box [$inst getBBox]
    switch $side {
      north { set blocked [expr {[$macro_box yMax] >= [$core yMax] && $x2 > [$macro_box xMin] && $x1 < [$macro_box xMax]}] }
      south { set blocked [expr {[$macro_box yMin] <= [$core yMin] && $x2 > [$macro_box xMin] && $x1 < [$macro_box xMax]}] }
      west  { set blocked [expr {[$macro_box xMin] <= [$core xMin] && $y2 > [$macro_box yMin] && $y1 < [$macro_box yMax]}] }
      east  { set blocked [expr {[$macro_box xMax] >= [$core xMax] && $y2 > [$macro_box yMin] && $y1 < [$macro_box yMax]}] }
    }
    if {$blocked} {
      lappend pin_faults "$name stands beside [$inst getName]"
    }
  }
  if {$side eq "north"} {
    dict set north_x $name $x1
  }
}
verdict pin_sides [expr {$signal_pins > 0 && [llength $pin_faults] == 0}] \
  "$signal_pins signal pins, faults: [lrange $pin_faults 0 3]"
verdict pin_bands [expr {[llength $band_faults] == 0}] \
  "west $west_band um, east $east_band um, outside: [lrange $band_faults 0 3]"
verdict pin_layers [expr {[llength $layer_faults] == 0}] "off the signal layers or across the edge: [lrange $layer_faults 0 3]"
verdict north_order [expr {[dict exists $north_x clk] && [dict exists $north_x rst_n] \
  && [dict get $north_x clk] < [dict get $north_x rst_n]}] "clk west of rst_n: $north_x"

# SUPPLY PINS AND LAYERS
set supply_faults {}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach box [pin_box $bterm] {
      lappend layers [lindex $box 4]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $supply_pin_layer]} {
    lappend supply_faults "[$net getName] pins on {$layers}"
  }
}
verdict supply_pins [expr {$supply_nets == 2 && [llength $supply_faults] == 0}] \
  "$supply_nets supply nets, pins on $supply_pin_layer only: [lrange $supply_faults 0 1]"

lassign [split $::env(SIGNAL_LAYERS) -] low_layer high_layer
verdict flow_signal_layers [expr {$low_layer in $signal_layers && $high_layer in $signal_layers}] \
  "the flow routes signals on $low_layer to $high_layer, within $signal_layers"

# The routed wires are read from the DEF's NETS section, where each ROUTED or NEW segment
# starts with its layer. Supply nets are in SPECIALNETS and not read here.
set wire_faults {}
set wire_segments 0
set def_file [open $::env(DEF)]
set in_nets 0
set net_name ""
while {[gets $def_file line] >= 0} {
  set line [string trim $line]
  if {[string match "NETS *" $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {$line eq "END NETS"} {
    break
  }
  if {[string match "- *" $line]} {
    set net_name [lindex $line 1]
  }
  foreach keyword {ROUTED NEW} {
    set index [lsearch -exact $line $keyword]
    if {$index >= 0} {
      incr wire_segments
      set layer [lindex $line [expr {$index + 1}]]
      if {$layer ni $signal_layers && [llength $wire_faults] < 10} {
        lappend wire_faults "$net_name on $layer"
      }
    }
  }
}
close $def_file
verdict signal_wires [expr {[llength $wire_faults] == 0}] "$wire_segments routed segments, off the signal layers: [lrange $wire_faults 0 2]"

# REVISION B AGAINST REVISION A
# Same width and south edge, and the west and east pins at the same coordinates.
proc def_pins {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set pins {}
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  foreach entry [split $section ";"] {
    if {[regexp {^\s*-\s+(\S+)} $entry -> name] && [regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer a b c d] \
      && [regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> x y orient]} {
      dict set pins [string map {\\ {}} $name] [list $layer $a $b $c $d $x $y $orient]
    }
  }
  return $pins
}

proc def_die {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x1 y1 x2 y2
  list $x1 $y1 $x2 $y2
}

if {$level ne "crieff_sd"} {
  set this_pins [def_pins $::env(DEF)]
  set reference_pins [def_pins $::env(REFERENCE_DEF)]
  set this_die [def_die $::env(DEF)]
  set reference_die [def_die $::env(REFERENCE_DEF)]
  verdict revision_width [expr {[lrange $this_die 0 2] eq [lrange $reference_die 0 2]}] \
    "die $this_die against revision A's $reference_die"
  set moved {}
  set compared 0
  dict for {name place} $reference_pins {
    if {[string match s_axis_* $name] || [string match m_axis_* $name]} {
      incr compared
      if {![dict exists $this_pins $name] || [dict get $this_pins $name] ne $place} {
        lappend moved $name
      }
    }
  }
  verdict revision_side_pins [expr {$compared == 215 && [llength $moved] == 0}] \
    "$compared west and east pins compared, moved: [lrange $moved 0 3]"
}

# SCAN REGISTERS
# Every register is a scan flop whose SCE is reached from scan_en through buffers, or
# through inverters in pairs, as repair inserts them. Hold repair adds delay cells too.
proc is_repeater {inst} {
  regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Returns the kind of source (port, iterm or none), the source, and the inversions met.
proc source_through_repeaters {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName] $inversions]
        }
      }
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list iterm $driver $inversions]
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
  }
  return [list none "" $inversions]
}

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl[hl])} $master_name]} {
    lappend plain [$inst getName]
  } elseif {[string match sg13g2_sdf* $master_name]} {
    lappend scan_flops $inst
  }
}
verdict scan_registers [expr {[llength $scan_flops] > 0 && [llength $plain] == 0}] \
  "[llength $scan_flops] scan flops, plain registers: [lrange $plain 0 3]"

set enable_faults {}
foreach inst $scan_flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    lappend enable_faults [$inst getName]
    continue
  }
  lassign [source_through_repeaters $net] kind source inversions
  if {$kind ne "port" || $source ne "scan_en" || $inversions % 2 != 0} {
    lappend enable_faults [$inst getName]
  }
}
verdict scan_enable [expr {[llength $enable_faults] == 0}] "SCE not from scan_en: [lrange $enable_faults 0 2]"

# SCAN CHAINS
# Traced backwards from each SCD and each scan output, through repeaters. An inverting
# link is allowed and counted.
set previous {}
set chain_faults {}
set inverting_links 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    lappend chain_faults "[$inst getName] SCD open"
    continue
  }
  lassign [source_through_repeaters $net] kind source inversions
  incr inverting_links [expr {$inversions % 2}]
  if {$kind eq "port" && [string match scan_in* $source]} {
    dict set previous [$inst getName] $source
  } elseif {$kind eq "iterm" && [string match sg13g2_sdf* [[[$source getInst] getMaster] getName]] \
    && [[$source getMTerm] getName] eq "Q"} {
    dict set previous [$inst getName] [[$source getInst] getName]
  } else {
    lappend chain_faults "[$inst getName] SCD from $kind $source"
  }
}
set next {}
dict for {inst source} $previous {
  if {[dict exists $next $source]} {
    lappend chain_faults "$source feeds two chain places"
  }
  dict set next $source $inst
}

set lengths {}
set covered 0
set ends_on_port_register {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$out_bterm eq "NULL" || [$out_bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_out\[$chain\] missing"
    continue
  }
  lassign [source_through_repeaters [$out_bterm getNet]] kind source inversions
  incr inverting_links [expr {$inversions % 2}]
  if {$kind ne "iterm" || ![string match sg13g2_sdf* [[[$source getInst] getMaster] getName]]} {
    lappend chain_faults "scan_out\[$chain\] not driven by a scan flop"
    continue
  }
  set last [[$source getInst] getName]
  set d_net [[[$source getInst] findITerm D] getNet]
  if {$d_net ne "NULL" && [llength [$d_net getBTerms]] > 0} {
    lappend ends_on_port_register $last
  }
  set node "scan_in\[$chain\]"
  set length 0
  while {[dict exists $next $node] && $length <= [llength $scan_flops]} {
    set node [dict get $next $node]
    incr length
  }
  if {$node ne $last} {
    lappend chain_faults "chain $chain from scan_in\[$chain\] ends at $node, scan_out\[$chain\] leaves $last"
  }
  lappend lengths $length
  incr covered $length
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $covered == [llength $scan_flops] \
  && [llength $lengths] == $chain_target}] \
  "[llength $lengths] chains of $chain_target covering $covered of [llength $scan_flops] flops,\
  $inverting_links inverting links: [lrange $chain_faults 0 2]"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict scan_balance [expr {$longest - $shortest <= 1}] "chain lengths $shortest to $longest"
}
verdict scan_chain_ends [expr {[llength $ends_on_port_register] == 0}] \
  "chains ending on a port's first register: [lrange $ends_on_port_register 0 2]"

# VERDICT
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
