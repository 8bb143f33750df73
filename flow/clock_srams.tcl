# SRAM CLOCK TAPS
# The tree builder balances the SRAM clock pins with the registers, but the SRAM read paths
# need their clock ahead of the registers by SRAM_CLOCK_OFFSET (a negative time, set at
# the slow corner). Each SRAM clock pin is fed instead from the last net of its own branch
# that the clock reaches early enough: a tap buffer beside that net's driver takes the long
# wire, so that the trunk sees one more input pin, and a buffer beside the SRAM gives its
# clock pin a sharp edge, since the SRAMs' hold times grow with it. Only nets driven by the
# tree's buffers take taps, never the multiplexer's, and where the taps take a net over the
# fanout limit a copy of its driver takes them (split_clock_fanout in flow/route.tcl).
# Buffers left without a load are removed, and trim buffers beside the pin bring it to
# within SRAM_CLOCK_TRIM of the aim. Arrivals are the timer's late arrivals on placement
# wires. A pin left further than 0.1 ns from the aim stops the stage.
set sram_offset $::env(SRAM_CLOCK_OFFSET)
set sram_trim $::env(SRAM_CLOCK_TRIM)
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set pin_master [[ord::get_db] findMaster sg13g2_buf_4]
set tap_delay 0.35

source [file join [file dirname [info script]] clock_sram_trim.tcl]

proc is_tree_buffer {inst} {
  regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

# Buffers of the tree left without a load go, up the branch.
set removed 0
proc remove_unloaded {net} {
  while {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr ::removed
    set net $upper
  }
}

# SRAMS AND TARGET
set sram_pins [sram_clock_pins]
if {[llength $sram_pins] == 0} {
  error "no SRAM clock pin found"
}
estimate_parasitics -placement
# The router puts the taps' long wires on the upper layers, which brings the SRAM pins
# about SRAM_CLOCK_ROUTED_SHIFT further ahead than the placement estimate, so the taps aim
# that much behind the offset.
set sram_aim [expr {$sram_offset + $::env(SRAM_CLOCK_ROUTED_SHIFT)}]
set target [expr {[register_mean] + $sram_aim}]

# TAPS
set taps 0
foreach pin $sram_pins {
  set net [$pin getNet]
  set chosen NULL
  set upper $net
  while {1} {
    set driver [driver_of $upper]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    if {[late_arrival $driver] + $tap_delay <= $target} {
      set chosen $upper
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
  }
  if {$chosen eq "NULL"} {
    error "no net of the tree reaches [$pin getName /] early enough for a tap"
  }
  # Nets take names of their own, since the extraction's name map holds nets and cells alike.
  set name sram_clock_tap_$taps
  set tap [odb::dbInst_create $block $tap_master $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  set name sram_clock_pin_$taps
  set pin_buffer [odb::dbInst_create $block $pin_master $name]
  set pin_net [odb::dbNet_create $block ${name}_net]
  $pin_net setSigType CLOCK
  [$tap findITerm A] connect $chosen
  [$tap findITerm X] connect $tap_net
  [$pin_buffer findITerm A] connect $tap_net
  [$pin_buffer findITerm X] connect $pin_net
  $pin disconnect
  $pin connect $pin_net
  set location [[driver_of $chosen] getAvgXY]
  $tap setLocation [lindex $location 1] [lindex $location 2]
  $tap setPlacementStatus PLACED
  set location [$pin getAvgXY]
  $pin_buffer setLocation [lindex $location 1] [lindex $location 2]
  $pin_buffer setPlacementStatus PLACED
  incr taps

  remove_unloaded $net
}
split_clock_fanout
detailed_placement

# LATE TAPS
# A tap whose pin still comes more than SRAM_CLOCK_TRIM after the target moves one net up,
# where that net is driven by a tree buffer.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set target [expr {[register_mean] + $sram_aim}]
  set moved 0
  foreach pin $sram_pins {
    if {[late_arrival $pin] - $target <= $sram_trim} {
      continue
    }
    set pin_buffer [[driver_of [$pin getNet]] getInst]
    set tap [[driver_of [[$pin_buffer findITerm A] getNet]] getInst]
    set tap_input [$tap findITerm A]
    set net [$tap_input getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [driver_of $upper]
    if {$upper_driver eq "NULL" || ![is_tree_buffer [$upper_driver getInst]]} {
      continue
    }
    $tap_input disconnect
    $tap_input connect $upper
    set location [[driver_of $upper] getAvgXY]
    $tap setLocation [lindex $location 1] [lindex $location 2]
    remove_unloaded $net
    incr moved
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
}

split_clock_fanout
detailed_placement

# TRIM
estimate_parasitics -placement
trim_sram_clocks $sram_aim $sram_trim {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# RESULT
set mean [register_mean]
foreach pin $sram_pins {
  puts [format "SRAM clock pin %s: %.3f ns from the registers' mean" [$pin getName /] [expr {[late_arrival $pin] - $mean}]]
}
set offsets [lmap pin $sram_pins { expr {[late_arrival $pin] - $mean} }]
set offsets [lsort -real $offsets]
set off [lmap offset $offsets { expr {abs($offset - $sram_aim) > 0.1 ? $offset : [continue]} }]
if {[llength $off]} {
  error "SRAM clock taps: [llength $off] SRAM clock pins further than 0.1 ns from the aim of $sram_aim ns: $off"
}
puts [format "SRAM clock taps: %d taps, %d buffers removed, %d trim buffers in all, offsets %.3f to %.3f ns from the registers' mean %.3f ns (aim %.3f)" \
  $taps $removed [sram_trim_count] [lindex $offsets 0] [lindex $offsets end] $mean $sram_aim]
