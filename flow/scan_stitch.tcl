# SCAN FLOPS IN PLACE
set chain_count $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: $flop_count scan flops for $chain_count chains"
}

# FLOPS FED STRAIGHT FROM A PORT
# A chain must not end on a port's first register, which a synchronizer check reads as a
# crossing, so such flops are kept off the chains' ends.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# CHAINS BY LOCATION
# The flops are cut into chain_count upright strips of equal count, west to east, so that
# the chains differ by at most one flop. A chain climbs the west half of its strip and
# comes back down the east half, so that both of its ends are near the south edge where
# the scan pins are. Each half is walked in bands of band_height, turning at every band.
proc walk {flops band_height upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $band : -$band}] $along $inst]
  }
  set order {}
  foreach flop [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend order [lindex $flop 2]
  }
  return $order
}

set band_height [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
set by_x [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $flop_count) / $chain_count}]
  set last [expr {(($chain + 1) * $flop_count) / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat [walk [lrange $strip 0 [expr {$middle - 1}]] $band_height 1] \
    [walk [lrange $strip $middle end] $band_height 0]]

  set tail_index [expr {[llength $order] - 1}]
  while {$tail_index > 0 && [fed_by_port [lindex $order $tail_index]]} {
    incr tail_index -1
  }
  if {$tail_index != [llength $order] - 1} {
    set tail [lindex $order $tail_index]
    set order [concat [lreplace $order $tail_index $tail_index] [list $tail]]
  }
  lappend chains $order
}

# PORT NETS
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $::block "${name}_net"]
  }
  return [$bterm getNet]
}

# STITCHING
# Chain i runs from scan_in[i] to scan_out[i]; the strips and the ports are both taken
# from west to east.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain 0
foreach order $chains {
  set previous_net [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
  }

  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous_net
  # The old net's driver, and the buffers and tie cell behind it, drive nothing else now.
  # They go, since a net left with the port's name reads as a second driver of the port.
  set net $old_net
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master_name [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(tie|buf_|inv_)} $master_name]} {
      break
    }
    set input [$driver findITerm A]
    set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next_net
  }

  puts $report [format "chain %2d  flops %5d  first %s  last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
