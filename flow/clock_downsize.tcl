# CLOCK BUFFER DOWNSIZING
# The tree builder sizes its buffers for delay: on revision A's tree of f4b4703 at the clock
# tree stage, 1,140 buf_8 leaves each drove a cluster of up to 8 register clock pins with a
# median slew of 0.049 ns at the slow corner, and 253 buf_16 drove the trunk with a median
# of 0.052 ns, where the tree aims at 0.18 ns and sign-off allows 0.15 ns at the typical
# corner. Each buffer's own internal power and the input capacitance that its driver
# switches grow with its size, so oversized buffers cost clock power on every edge.
#
# downsize_clock_buffers takes each buffer of the tree one size down (buf_16 to buf_8,
# buf_8 to buf_4, buf_4 to buf_2), from the leaves up, in passes until none changes. A change
# stays only where
#   - the slow-corner slew at every input pin that the buffer drives stays at most
#     leaf_slew (a buffer that drives register clock pins only) or trunk_slew (the rest),
#   - every register clock pin below the buffer's driver (a tree buffer, a clock gate or
#     the multiplexer), whose arrivals the change moves through that driver's load, keeps
#     its late arrival within the least and largest register arrival of the tree as the
#     tree builder left it, each brought inward by margin (ns), since routed wires move
#     the arrivals behind small buffers more than the estimate does.
# So the register skew at the slow corner does not grow, and the insertion rises only where
# a branch arrived early. A limit of 0 leaves that kind of buffer as it is. The root stays
# a buf_16, which drives the whole trunk. Arrivals and slews are the timer's late values on
# the placement estimate of the session, the slow corner's; the SRAM clock taps are made
# after this step, from the arrivals that it leaves.
proc downsize_clock_buffers {leaf_slew trunk_slew margin} {
  set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
  set mux [$::block findInst u_clock_mux.u_cell]
  if {$mux eq "NULL"} {
    error "clock downsizing: no clock multiplexer u_clock_mux.u_cell"
  }
  # The tree from the multiplexer: each driver's children (tree buffers and clock gates),
  # the register clock pins that it drives, and all register clock pins below it.
  set drivers [list $mux]
  set buffers {}
  set parent [dict create]
  set children [dict create]
  set registers [dict create]
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    set driver [lindex $drivers $index]
    set name [$driver getName]
    set output [expr {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]] ? "GCLK" : "X"}]
    dict set children $name {}
    dict set registers $name {}
    foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_buf_\d+$} $master] || ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")} {
        dict lappend children $name [$inst getName]
        dict set parent [$inst getName] $name
        lappend drivers $inst
        if {[regexp {^sg13g2_buf_\d+$} $master]} {
          lappend buffers $inst
        }
      } elseif {$pin eq "CLK"} {
        set timer_pin [sta::find_pin "[$inst getName]/CLK"]
        if {$timer_pin eq "NULL" || $timer_pin eq ""} {
          error "clock downsizing: the timer finds no pin [$inst getName]/CLK"
        }
        dict lappend registers $name $timer_pin
      }
    }
  }
  set below [dict create]
  foreach driver [lreverse $drivers] {
    set name [$driver getName]
    set pins [dict get $registers $name]
    foreach child [dict get $children $name] {
      lappend pins {*}[dict get $below $child]
    }
    dict set below $name $pins
  }
  set all_registers [dict get $below [$mux getName]]
  if {[llength $buffers] == 0 || [llength $all_registers] == 0} {
    error "clock downsizing: the walk from the multiplexer found no tree"
  }
  lassign [clock_arrival_range $all_registers] least largest
  set root [lindex [dict get $children [$mux getName]] 0]
  puts [format "clock downsizing: %d buffers, %d registers arriving %.3f to %.3f ns, changes kept within %.3f to %.3f ns" \
    [llength $buffers] [llength $all_registers] $least $largest [expr {$least + $margin}] [expr {$largest - $margin}]]
  set least [expr {$least + $margin}]
  set largest [expr {$largest - $margin}]

  for {set pass 1} {1} {incr pass} {
    set changed 0
    set refused_slew 0
    set refused_skew 0
    foreach inst [lreverse $buffers] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {$name eq $root || ![dict exists $smaller $master]} {
        continue
      }
      set limit [expr {[llength [dict get $children $name]] == 0 ? $leaf_slew : $trunk_slew}]
      if {$limit <= 0} {
        continue
      }
      set cell [sta::find_instance $name]
      set siblings [dict get $below [dict get $parent $name]]
      lassign [clock_arrival_range $siblings] early_before late_before
      replace_cell $cell [dict get $smaller $master]
      if {[clock_load_slew $inst] > $limit} {
        replace_cell $cell $master
        incr refused_slew
        continue
      }
      # Arrivals that were already outside the window (the tree's own extremes, within the
      # margin) may stay there but not move further out.
      lassign [clock_arrival_range $siblings] early late
      if {$early < min($least, $early_before) || $late > max($largest, $late_before)} {
        replace_cell $cell $master
        incr refused_skew
        continue
      }
      incr changed
    }
    puts "clock downsizing: pass $pass, $changed buffers one size down, $refused_slew kept for slew, $refused_skew kept for skew"
    if {$changed == 0} {
      break
    }
  }
  lassign [clock_arrival_range $all_registers] early late
  set counts [dict create]
  foreach inst $buffers {
    dict incr counts [[$inst getMaster] getName]
  }
  puts [format "clock downsizing: registers arrive %.3f to %.3f ns; buffers %s" $early $late \
    [join [lmap {master count} [lsort -stride 2 $counts] { list $master $count }] ", "]]
}

# Least and largest late rise arrival over timer pins.
proc clock_arrival_range {pins} {
  set least Inf
  set largest -Inf
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock downsizing: no arrival at [get_full_name $pin] ('$arrival')"
    }
    set least [expr {min($least, $arrival)}]
    set largest [expr {max($largest, $arrival)}]
  }
  return [list $least $largest]
}

# Largest late slew at the input pins that a buffer drives.
proc clock_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || abs($slew) > 1e6} {
        error "clock downsizing: no slew at [get_full_name $pin] ('$slew')"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
