# RUN
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set def_file $::env(DEF)
set spef_file $::env(SPEF)
set report_file $::env(REPORT)
set_thread_count $::env(CLOCK_THREADS)

proc fail {message} {
  puts "FAIL clock report $::level $::corner $::mode: $message"
  exit 1
}

# Without a SPEF file (SPEF empty) the wires are estimated from the placement, as for a
# tree judged at the clock tree stage before routing.
set estimated [expr {$spef_file eq ""}]
foreach file [concat [list $def_file] [expr {$estimated ? {} : [list $spef_file]}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# MODE AND CORNER
set modes {
  func  {clock clk root clk sdc constraints/func.sdc}
  shift {clock scan_clk root scan_clk sdc constraints/shift.sdc}
}
set corners {
  slow {cells slow_1p08V_125C srams slow_1p08V_125C}
  fast {cells fast_1p32V_m40C srams fast_1p32V_m55C}
}
if {![dict exists $modes $mode]} {
  fail "no mode $mode, only [dict keys $modes]"
}
if {![dict exists $corners $corner]} {
  fail "no corner $corner, only [dict keys $corners]"
}
set clock_name [dict get $modes $mode clock]
set root_port [dict get $modes $mode root]
set sdc_file [dict get $modes $mode sdc]
set gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}

# LIBRARIES AND LAYOUT
# Only this corner's Liberty is read, because the latency of a clock over several corners
# mixes them.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corners $corner cells].lib
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_[dict get $corners $corner srams].lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$estimated} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

if {[llength [get_clocks -quiet $clock_name]] != 1} {
  fail "$sdc_file defines no clock $clock_name"
}

# NUMBERS
proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$what: cannot parse '$value' as a number"
  }
  return $value
}

proc ns {value} {
  format %.3f [number $value "a time"]
}

proc um {value} {
  format %.1f [number $value "a length"]
}

proc arrival {pin edge} {
  get_property $pin arrival_max_$edge
}

proc carries_clock {pin} {
  expr {$::clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]}
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# SINKS
# Every clock pin of a register, clock gate and SRAM, whether or not the clock reaches it.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $gate_masters} {
    continue
  }
  set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "srams" : "registers"}]
  dict set sinks $pin [list $kind $cell]
}
foreach cell [get_cells -quiet -filter "ref_name =~ *lgcp*" *] {
  if {[get_property $cell ref_name] ni $gate_masters} {
    fail "[get_full_name $cell] is a [get_property $cell ref_name], not one of the kit's clock gates $gate_masters"
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  dict set sinks $pin [list clock_gates $cell]
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
set sram_pins [lmap {pin entry} $sinks { expr {[lindex $entry 0] eq "srams" ? $pin : [continue]} }]
if {[llength $sram_pins] != [llength $macros]
    || [lsort -unique [lmap pin $sram_pins { get_property $pin lib_pin_name }]] ne "A_CLK"} {
  fail "[llength $macros] macros, but [llength $sram_pins] SRAM clock pins: [lmap pin $sram_pins { get_full_name $pin }]"
}

# SINK ARRIVALS
# A sink without an arrival of the mode's clock stops the report.
set arrivals {}
set missing {}
dict for {pin entry} $sinks {
  set kind [lindex $entry 0]
  set time [arrival $pin rise]
  if {![carries_clock $pin] || ![string is double -strict $time] || abs($time) > 1e6} {
    lappend missing [get_full_name $pin]
    continue
  }
  dict lappend arrivals $kind [list $pin $time]
}
if {[llength $missing]} {
  fail "no clock arrival of $clock_name at [llength $missing] of [dict size $sinks] sinks: [lrange [lsort $missing] 0 9]"
}
foreach kind {registers clock_gates srams} {
  if {![dict exists $arrivals $kind]} {
    fail "no $kind among the sinks of $clock_name"
  }
}

# CLOCK TREE
# The walk starts at the root port and passes through buffers, inverters, clock gates and any
# other cell whose output carries the clock (the clock multiplexer).
proc cell_kind {cell} {
  set master [get_property $cell ref_name]
  if {![info exists ::cell_kinds($master)]} {
    set library_cell [get_lib_cells -of_objects $cell]
    if {$master in $::gate_masters} {
      set ::cell_kinds($master) gate
    } elseif {$library_cell ne "" && [get_property $library_cell is_buffer]} {
      set ::cell_kinds($master) buffer
    } elseif {$library_cell ne "" && [get_property $library_cell is_inverter]} {
      set ::cell_kinds($master) inverter
    } else {
      set ::cell_kinds($master) logic
    }
  }
  return $::cell_kinds($master)
}

set root_bterm [$block findBTerm $root_port]
if {$root_bterm eq "NULL" || [$root_bterm getNet] eq "NULL"} {
  fail "no port $root_port with a net"
}
set root_pin [sta::find_pin $root_port]
set root_net [sta::find_net [[$root_bterm getNet] getName]]

# The timer gives a port's pin no net, so the root net comes from the layout.
proc net_of {pin} {
  if {$pin eq $::root_pin} {
    return $::root_net
  }
  get_nets -quiet -of_objects $pin
}

set queue [list [list $root_pin 0 0]]
set depth {}
set through {}
set driver_of {}
set other_loads 0
while {[llength $queue]} {
  set queue [lassign $queue head]
  lassign $head driver buffers gates
  set net [net_of $driver]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    dict set driver_of $load $driver
    set kind [cell_kind $cell]
    if {[dict exists $sinks $load] && $kind ne "gate"} {
      dict set depth $load [list $buffers $gates]
      continue
    }
    if {[dict exists $through $cell]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    switch $kind {
      buffer - inverter {
        set next [list [expr {$buffers + 1}] $gates]
      }
      gate {
        if {[get_property $load lib_pin_name] ne "CLK"} {
          incr other_loads
          continue
        }
        dict set depth $load [list $buffers $gates]
        set next [list $buffers [expr {$gates + 1}]]
      }
      logic {
        if {![llength $outputs] || ![carries_clock [lindex $outputs 0]]} {
          incr other_loads
          continue
        }
        set next [list $buffers $gates]
      }
    }
    dict set through $cell $load
    foreach output $outputs {
      lappend queue [list $output {*}$next]
    }
  }
}

set unreached {}
dict for {pin entry} $sinks {
  if {![dict exists $depth $pin]} {
    lappend unreached [get_full_name $pin]
  }
}
if {[llength $unreached]} {
  fail "[llength $unreached] of [dict size $sinks] sinks not reached from port $root_port through the tree: [lrange [lsort $unreached] 0 9]"
}

# EXTRACTED WIRES ON THE TREE
set tree_driver_pins [list $root_pin]
dict for {cell entry} $through {
  lappend tree_driver_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
}
if {!$estimated} {
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
  fail "report_parasitic_annotation gives no count of unannotated drivers"
}
set unannotated [regexp -all -inline -line {^[ \t]+\S+$} $text]
set unannotated [lmap name $unannotated { string trim $name }]
if {[llength $unannotated] != $unannotated_count + $partial_count} {
  fail "report_parasitic_annotation lists [llength $unannotated] drivers, not [expr {$unannotated_count + $partial_count}]"
}
set tree_drivers [lmap pin $tree_driver_pins { get_full_name $pin }]
set bare [lmap name $unannotated { expr {$name in $tree_drivers ? $name : [continue]} }]
if {[llength $bare]} {
  fail "[llength $bare] nets of the tree have no extracted wires in $spef_file: [lrange $bare 0 9]"
}
}

# WIRES
# Routed length of a net on each layer, in um, from the points of its wire paths.
proc layer_lengths {db_net} {
  set lengths {}
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1])) / double($::dbu)}]
        set layer [[$decoder getLayer] getName]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set previous $point
    }
  }
  return $lengths
}

proc place_of {pin} {
  if {$pin eq $::root_pin} {
    set box [[lindex [$::root_bterm getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# PATH OF ONE SINK
# One line a stage, from the root port or a cell's output through its net to the next pin on
# the way to the sink. Where an inverter stands on the way the edge flips.
proc path_lines {label sink} {
  set chain [list $sink]
  set pin $sink
  while {[dict exists $::driver_of $pin]} {
    set driver [dict get $::driver_of $pin]
    lappend chain $driver
    if {$driver eq $::root_pin} {
      break
    }
    set pin [dict get $::through [get_cells -of_objects $driver]]
    lappend chain $pin
  }
  set chain [lreverse $chain]
  set lines {}
  set edge rise
  set stage 0
  set parts [dict create buffers 0 buffer_ns 0.0 logic_ns 0.0 gate_ns 0.0 wire_ns 0.0]
  foreach {driver load} $chain {
    if {$driver ne $::root_pin} {
      set cell [get_cells -of_objects $driver]
      set entry [dict get $::through $cell]
      if {[cell_kind $cell] eq "inverter"} {
        set entry_edge $edge
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      } else {
        set entry_edge $edge
      }
      set cell_ns [expr {[number [arrival $driver $edge] "arrival at [get_full_name $driver]"] \
        - [number [arrival $entry $entry_edge] "arrival at [get_full_name $entry]"]}]
      set words [list cell [get_property $cell ref_name] instance [get_full_name $cell]]
      switch [cell_kind $cell] {
        buffer - inverter {
          dict incr parts buffers
          dict set parts buffer_ns [expr {[dict get $parts buffer_ns] + $cell_ns}]
        }
        gate {
          dict set parts gate_ns [expr {[dict get $parts gate_ns] + $cell_ns}]
        }
        logic {
          dict set parts logic_ns [expr {[dict get $parts logic_ns] + $cell_ns}]
        }
      }
    } else {
      set source_ns [number [arrival $driver $edge] "arrival at port [get_full_name $driver]"]
      set cell_ns 0.0
      set words [list port [get_full_name $driver] instance -]
    }
    set net [net_of $driver]
    set db_net [sta::sta_to_db_net $net]
    set layers [layer_lengths $db_net]
    set net_um [tcl::mathop::+ 0.0 {*}[dict values $layers]]
    set layer_words [join [lmap {layer length} $layers { string cat $layer : [um $length] }] ,]
    lassign [place_of $driver] x y
    lassign [place_of $load] load_x load_y
    set out [number [arrival $driver $edge] "arrival at [get_full_name $driver]"]
    set in [number [arrival $load $edge] "arrival at [get_full_name $load]"]
    set slew [number [get_property $driver slew_max_$edge] "slew at [get_full_name $driver]"]
    set load_slew [number [get_property $load slew_max_$edge] "slew at [get_full_name $load]"]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    lappend lines [list $label stage $stage {*}$words x_um [um $x] y_um [um $y] cell_ns [ns $cell_ns] \
      output_ns [ns $out] output_slew_ns [ns $slew] net [get_full_name $net] fanout $fanout \
      net_um [um $net_um] layers [expr {$layer_words eq "" ? "none" : $layer_words}] \
      distance_um [um [expr {abs($load_x - $x) + abs($load_y - $y)}]] wire_ns [ns [expr {$in - $out}]] \
      load [get_full_name $load] load_ns [ns $in] load_slew_ns [ns $load_slew]]
    dict set parts wire_ns [expr {[dict get $parts wire_ns] + $in - $out}]
    incr stage
  }

  # The parts must add up to the sink's arrival.
  set total [expr {$source_ns + [dict get $parts buffer_ns] + [dict get $parts logic_ns] \
    + [dict get $parts gate_ns] + [dict get $parts wire_ns]}]
  set sink_ns [number [arrival $sink rise] "arrival at [get_full_name $sink]"]
  if {abs($total - $sink_ns) > 0.002} {
    fail "the stages to [get_full_name $sink] add up to [ns $total] ns, not its arrival of [ns $sink_ns] ns"
  }
  set summary [list $label parts port_ns [ns $source_ns] buffers [dict get $parts buffers]]
  foreach part {buffer_ns logic_ns gate_ns wire_ns} {
    lappend summary $part [ns [dict get $parts $part]]
  }
  return [linsert $lines 0 $summary]
}

# REPORT LINES
set lines {}
proc line {args} {
  lappend ::lines [join [list $::clock_name $::mode {*}$args] " "]
}

# INSERTION DELAY
foreach kind {registers clock_gates srams} {
  set times [lmap entry [dict get $arrivals $kind] { number [lindex $entry 1] "arrival at [get_full_name [lindex $entry 0]]" }]
  lassign [statistics $times] least mean largest
  line $kind insertion_ns least [ns $least] mean [ns $mean] largest [ns $largest] count [llength $times]
}

# REGISTER SKEW AND SRAM OFFSET
# The largest minus the least register arrival, and how far the SRAM clock pins stand from
# the registers' mean (negative: earlier).
set register_times [lmap entry [dict get $arrivals registers] { lindex $entry 1 }]
lassign [statistics $register_times] register_least register_mean register_largest
line registers skew_ns [ns [expr {$register_largest - $register_least}]]
set sram_offsets [lmap entry [dict get $arrivals srams] { expr {[lindex $entry 1] - $register_mean} }]
lassign [statistics $sram_offsets] offset_least offset_mean offset_largest
line srams offset_ns least [ns $offset_least] mean [ns $offset_mean] largest [ns $offset_largest] \
  spread [ns [expr {$offset_largest - $offset_least}]]
foreach entry [lsort -index 0 [dict get $arrivals srams]] {
  lassign $entry pin time
  line sram pin [get_full_name $pin] arrival_ns [ns $time] offset_ns [ns [expr {$time - $register_mean}]]
}

# GLOBAL SKEW
set tree_sinks [lsort -real -index 1 [concat [dict get $arrivals registers] [dict get $arrivals srams]]]
lassign [lindex $tree_sinks 0] earliest_pin earliest
lassign [lindex $tree_sinks end] latest_pin latest
line global skew_ns [ns [expr {$latest - $earliest}]] least [ns $earliest] largest [ns $latest] \
  least_pin [get_full_name $earliest_pin] largest_pin [get_full_name $latest_pin]

# LATENCY REPORT
# The timer's own largest latency over registers and SRAMs must match the one above.
with_output_to_variable text [list report_clock_latency -clocks $clock_name -digits 3]
set rise_block [lindex [split [string map {"fall -> fall" \x00} $text] \x00] 0]
if {[string first "rise -> rise" $rise_block] < 0 \
    || ![regexp -line {^\s*(\S+)\s+(\S+)\s+latency\s*$} $rise_block -> timer_least timer_largest]} {
  fail "report_clock_latency for $clock_name has no rise latency line"
}
number $timer_largest "report_clock_latency largest latency"
if {abs($timer_largest - $latest) > 0.0015} {
  fail "report_clock_latency gives a largest latency of $timer_largest ns, the sinks [ns $latest] ns"
}

# PORT REGISTERS
# Registers whose data inputs the west ports reach through port buffers and logic, and
# registers that drive the east ports.
set register_of {}
foreach entry [dict get $arrivals registers] {
  lassign $entry pin time
  dict set register_of [get_cells -of_objects $pin] $entry
}
proc port_registers {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $::register_of $cell]} {
      dict set found $cell [dict get $::register_of $cell]
    }
  }
  dict values $found
}
set port_groups [dict create \
  west_registers [port_registers [get_fanout -from [get_ports {s_axis_* rst_n}] -endpoints_only -flat -trace_arcs enabled]] \
  east_registers [port_registers [get_fanin -to [get_ports m_axis_*] -startpoints_only -flat -trace_arcs enabled]]]
dict for {group entries} $port_groups {
  if {![llength $entries]} {
    fail "no $group found"
  }
  lassign [statistics [lmap entry $entries { lindex $entry 1 }]] least mean largest
  line $group skew_ns [ns [expr {$largest - $least}]] least [ns $least] mean [ns $mean] largest [ns $largest] \
    count [llength $entries]
}

# TREE SIZE
set buffer_counts {}
dict for {cell entry} $through {
  if {[cell_kind $cell] in {buffer inverter}} {
    dict incr buffer_counts [get_property $cell ref_name]
  }
}
line tree buffers [tcl::mathop::+ 0 {*}[dict values $buffer_counts]] \
  {*}[concat {*}[lsort -index 0 [lmap {master count} $buffer_counts { list $master $count }]]]
set buffer_depths {}
set gate_depths {}
foreach entry $tree_sinks {
  lassign [dict get $depth [lindex $entry 0]] buffers gates
  lappend buffer_depths $buffers
  lappend gate_depths $gates
}
line tree levels least [tcl::mathfunc::min {*}$buffer_depths] largest [tcl::mathfunc::max {*}$buffer_depths]
line tree gate_levels least [tcl::mathfunc::min {*}$gate_depths] largest [tcl::mathfunc::max {*}$gate_depths]
line tree other_loads $other_loads

set tree_layers {}
set single_load 0
foreach driver $tree_driver_pins {
  set net [net_of $driver]
  dict for {layer length} [layer_lengths [sta::sta_to_db_net $net]] {
    if {![dict exists $tree_layers $layer]} {
      dict set tree_layers $layer 0.0
    }
    dict set tree_layers $layer [expr {[dict get $tree_layers $layer] + $length}]
  }
  if {$driver ne $root_pin && [cell_kind [get_cells -of_objects $driver]] in {buffer inverter}
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 1} {
    incr single_load
  }
}
line tree single_load_buffers $single_load
line tree wire_um total [um [tcl::mathop::+ 0.0 {*}[dict values $tree_layers]]] \
  {*}[concat {*}[lmap layer [lsort [dict keys $tree_layers]] { list $layer [um [dict get $tree_layers $layer]] }]]

# PATHS
# The earliest and the latest sink, and the register nearest the mean of the registers.
lassign [statistics [lmap entry [dict get $arrivals registers] { lindex $entry 1 }]] least mean largest
set typical [lindex [lsort -real -index 0 [lmap entry [dict get $arrivals registers] {
  list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry
}]] 0 1]
foreach {label pin} [list earliest_sink $earliest_pin latest_sink $latest_pin typical_register $typical] {
  line path $label pin [get_full_name $pin] arrival_ns [ns [arrival $pin rise]]
  foreach words [path_lines $label $pin] {
    line path {*}$words
  }
}

# OUTPUT
set commit [exec git describe --always --dirty]
set def_sum [lindex [exec sha1sum $def_file] 0]
set header [list \
  "# $clock_name in $mode mode, $corner corner, $level" \
  "# layout $def_file (sha1 $def_sum), wires [expr {$estimated ? "estimated from the placement" : $spef_file}], constraints $sdc_file, commit $commit" \
  "# late arrival of the rising edge at each clock pin, with the mode's derates, in ns; lengths in um"]
set output [open $report_file w]
puts $output [join [concat $header $lines] "\n"]
close $output
puts [join [lrange $lines 0 11] "\n"]
puts "clock report written to $report_file"
