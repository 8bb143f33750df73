# SRAM CLOCK TRIM
# Trim buffers beside the SRAM clock pins bring each pin to within a tolerance of its aim
# from the registers' mean: one goes in where the pin is early by more than the tolerance,
# and one comes out where it is late by more, as long as that brings the pin nearer. The
# clock tree stage trims on placement wires, and the global route stage once more on the
# global routes, which come nearer the routed wires.
proc late_arrival {iterm} {
  set time [get_property [sta::find_pin [$iterm getName "/"]] arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [$iterm getName /]"
  }
  return $time
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_* $master] || [string match *lgcp* $master]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pin found"
  }
  expr {$total / $count}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sram_clock_pins {} {
  lmap inst [$::block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst findITerm A_CLK] : [continue]} }
}

proc sram_trim_count {} {
  llength [lmap inst [$::block getInsts] { expr {[string match sram_clock_trim_* [$inst getName]] ? $inst : [continue]} }]
}

# trim_sram_clocks: aim (ns from the registers' mean), tolerance (ns), estimate command
proc trim_sram_clocks {aim tolerance estimate} {
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set added 0
  set taken 0
  set target [expr {[register_mean] + $aim}]
  foreach pin [sram_clock_pins] {
    set location [$pin getAvgXY]
    for {set round 0} {$round < 6} {incr round} {
      set miss [expr {[late_arrival $pin] - $target}]
      set driver [[driver_of [$pin getNet]] getInst]
      if {$miss < -$tolerance} {
        set name sram_clock_trim_[expr {[sram_trim_count] + $taken}]
        while {[$::block findInst $name] ne "NULL"} {
          append name _
        }
        set buffer [odb::dbInst_create $::block $master $name]
        set trim_net [odb::dbNet_create $::block ${name}_net]
        $trim_net setSigType CLOCK
        set upper [$pin getNet]
        $pin disconnect
        [$buffer findITerm A] connect $upper
        [$buffer findITerm X] connect $trim_net
        $pin connect $trim_net
        $buffer setLocation [lindex $location 1] [lindex $location 2]
        $buffer setPlacementStatus PLACED
        eval $estimate
        if {abs([late_arrival $pin] - $target) >= abs($miss)} {
          $pin disconnect
          [$buffer findITerm A] disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $trim_net
          $pin connect $upper
          eval $estimate
          break
        }
        incr added
      } elseif {$miss > $tolerance && [string match sram_clock_trim_* [$driver getName]]} {
        set trim_net [$pin getNet]
        set upper [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $upper
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $trim_net
        eval $estimate
        if {abs([late_arrival $pin] - $target) >= abs($miss)} {
          break
        }
        incr taken
      } else {
        break
      }
    }
  }
  puts "SRAM clock trim: $added trim buffers added, $taken taken out"
}
