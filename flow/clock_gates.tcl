# CLOCK GATES AT THEIR REGISTERS
# Before the tree is built, each clock gate moves to the median of its registers' places,
# so that the gate's own part of the tree starts at the middle of what it drives and the
# part above it reaches the gate once. The placer had left most gates near the clock
# multiplexer, up to 930 um from their registers, because before the tree the gates'
# clock pins share one net with every other sink. The enable path to a gate gets longer by
# the move; the repair after the tree buffers it. Cells are legalized afterwards.
set gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set moved 0
set moved_um 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_masters} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] has no output net"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    error "clock gate [$inst getName] drives no register"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  set box [$inst getBBox]
  set x [expr {[lindex $xs $middle] - [$box getDX] / 2}]
  set y [expr {[lindex $ys $middle] - [$box getDY] / 2}]
  set moved_um [expr {$moved_um + (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
  $inst setLocation $x $y
  incr moved
}
if {$moved == 0} {
  error "no clock gate found among $gate_masters"
}
puts "clock gates: moved $moved gates to the median of their registers, [format %.0f $moved_um] um in all"
detailed_placement

# GATES BESIDE THEIR FIRST LOADS
# The tree builder starts the part of the tree below a gate where it finds best for that
# part's sinks, not at the gate: on the layouts of e099fac a gate drives the first buffer of
# its subtree from up to 136 um away, with its weak output (0.2 ns edges, 0.29 ns for the
# gate), and the whole tree is balanced to such branches. With CLOCK_GATES_TO_LOADS at 1,
# each gate moves after the first tree to the middle of its first loads (the buffers that
# start its subtree, or its registers where it drives them directly), and the part of the
# tree above the gates is built again to the gates' new places (flow/route.tcl).
proc gates_to_first_loads {gate_masters} {
  set moved 0
  set moved_um 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} {
      continue
    }
    lassign [first_load_middle $inst] x y count
    if {$count == 0} {
      error "clock gate [$inst getName] drives nothing"
    }
    set box [$inst getBBox]
    set x [expr {$x - [$box getDX] / 2}]
    set y [expr {$y - [$box getDY] / 2}]
    set moved_um [expr {$moved_um + (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($::dbu)}]
    $inst setLocation $x $y
    incr moved
  }
  puts "clock gates: moved $moved gates to the middle of their first loads, [format %.0f $moved_um] um in all"
}

# first_load_middle: gate instance; the middle of the loads of its output, in database units,
# and their count.
proc first_load_middle {inst} {
  set net [[$inst findITerm GCLK] getNet]
  set x 0
  set y 0
  set count 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {0 0 0}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

# GATE TO FIRST LOADS
# The largest distance from a gate's middle to the middle of its first loads, in um, and
# the gate, as a line of the stage log.
proc report_gate_loads {gate_masters} {
  set largest 0.0
  set worst ""
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} {
      continue
    }
    lassign [first_load_middle $inst] x y count
    if {$count == 0} {
      error "clock gate [$inst getName] drives nothing"
    }
    set box [$inst getBBox]
    set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($::dbu)}]
    if {$distance > $largest} {
      set largest $distance
      set worst [$inst getName]
    }
  }
  puts "clock gates: largest distance from a gate to the middle of its first loads [format %.1f $largest] um ($worst)"
}
