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
