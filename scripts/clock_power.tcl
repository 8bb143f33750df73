# CLOCK NETWORK POWER
# The power of clk's network at the typical corner, with the activity that the sign-off run's
# gate-level simulation of the workload wrote for each pin and port, split into the tree's
# buffers and inverters, the clock gates, the clock multiplexer, the registers' clock pins
# and the SRAMs' clock pins. It reads one sign-off run folder (RUN): its final layout, its
# typical-corner extraction and its activity file. Any missing input or activity, or parts
# that do not add up, stop it with a line starting 'FAIL clock power' and no report.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "?"}]

proc fail {message} {
  puts "FAIL clock power $::level: $message"
  exit 1
}

foreach name {LEVEL RUN REPORT CLOCK_POWER_THREADS FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "the environment gives no $name"
  }
}
set run_dir $::env(RUN)
set report_file $::env(REPORT)
set activity_file [expr {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne "" \
  ? $::env(ACTIVITY) : "$run_dir/activity/activity.tcl"}]
set_thread_count $::env(CLOCK_POWER_THREADS)
file delete -- $report_file

# INPUTS
# The cells' typical Liberty is the platform's copy, which sign-off's power check read too, so
# that the design's total stands beside sign-off's; the SRAMs' is the kit's.
set repository [file normalize [file join [file dirname [info script]] ..]]
set sdc_file $repository/constraints/func.sdc
set sdc_helper /opt/signoff/sdc.tcl
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend liberty_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set odb_file $run_dir/layout/final.odb
set spef_file $run_dir/parasitics/typ_1p20V_25C.spef
foreach file [list $odb_file $spef_file $activity_file $sdc_file $sdc_helper {*}$liberty_files] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

set clock_name clk
set root_port clk
set gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set mux_master sg13g2_mux2_1

# A number, not NaN nor infinite; toggle rates reach some 1e9 per s, powers stay below 1 W.
proc number {value what} {
  if {![string is double -strict $value] || $value != $value || abs($value) > 1e12} {
    fail "$what: cannot parse '$value' as a number"
  }
  return $value
}

# ACTIVITY
# Each line of the file is 'set "::so::activity(NAME)" {TOGGLES_PER_S DUTY}'. The procedure at
# its end applies an entry to the pin or port whose full name, without backslashes and with /
# written as '.', is NAME; this script reads the entries and applies them the same way itself.
set handle [open $activity_file r]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> raw rate duty]} {
    set name [subst -nocommands -novariables $raw]
    number $rate "$activity_file:$line_number, toggle rate of $name"
    number $duty "$activity_file:$line_number, duty of $name"
    if {$rate < 0 || $duty < 0 || $duty > 1} {
      fail "$activity_file:$line_number: toggle rate $rate or duty $duty of $name out of range"
    }
    set workload($name) [list $rate $duty]
  } elseif {[regexp {^\s*set\s+"?::so::activity\(} $line]} {
    fail "$activity_file:$line_number: cannot parse '[string range $line 0 120]'"
  }
}
close $handle
if {![array size workload]} {
  fail "$activity_file sets no activity"
}
if {![info exists workload($root_port)]} {
  fail "$activity_file sets no activity on the clock port $root_port"
}

proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# DESIGN
foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  fail "$sdc_file defines no clock $clock_name"
}
set scene [sta::cmd_scene]

set applied 0
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[info exists workload($name)]} {
    sta::set_power_pin_activity $pin {*}$workload($name)
    incr applied
  }
}
foreach port [get_ports *] {
  set name [activity_name $port]
  if {[info exists workload($name)]} {
    sta::set_power_input_port_activity $port {*}$workload($name)
    incr applied
  }
}

# SINKS
# Every clock pin of a register and SRAM. Clock gates are cells of the tree, not sinks.
proc is_macro {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $gate_masters} {
    continue
  }
  dict set sinks $pin [expr {[is_macro $cell] ? "srams" : "registers"}]
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
set sram_pins [lmap {pin kind} $sinks { expr {$kind eq "srams" ? $pin : [continue]} }]
if {[llength $sram_pins] != [llength $macros]
    || [lsort -unique [lmap pin $sram_pins { get_property $pin lib_pin_name }]] ne "A_CLK"} {
  fail "[llength $macros] macros, but [llength $sram_pins] SRAM clock pins: [lmap pin $sram_pins { get_full_name $pin }]"
}

# CLOCK TREE
# From the clk port through buffers, inverters, clock gates (at their CLK pin) and any other
# cell whose output carries the clock, which must be the one clock multiplexer, down to the
# sinks. Cells are found by how they connect, not by their names.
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

proc carries_clock {pin} {
  expr {$::clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]}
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

set queue [list $root_pin]
set through {}
set reached {}
set other_loads 0
while {[llength $queue]} {
  set queue [lassign $queue driver]
  set net [net_of $driver]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set kind [cell_kind $cell]
    if {[dict exists $sinks $load]} {
      dict set reached $load 1
      continue
    }
    if {[dict exists $through $cell]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {($kind eq "gate" && [get_property $load lib_pin_name] ne "CLK")
        || ($kind eq "logic" && (![llength $outputs] || ![carries_clock [lindex $outputs 0]]))} {
      incr other_loads
      continue
    }
    dict set through $cell $kind
    lappend queue {*}$outputs
  }
}

set unreached [lmap {pin kind} $sinks { expr {[dict exists $reached $pin] ? [continue] : [get_full_name $pin]} }]
if {[llength $unreached]} {
  fail "[llength $unreached] of [dict size $sinks] clock pins not reached from port $root_port through the tree: [lrange [lsort $unreached] 0 9]"
}
set logic_cells [lmap {cell kind} $through { expr {$kind eq "logic" ? $cell : [continue]} }]
if {[llength $logic_cells] != 1 || [get_property [lindex $logic_cells 0] ref_name] ne $mux_master} {
  fail "the tree passes through [llength $logic_cells] cells other than buffers, inverters and gates,\
    not one $mux_master: [lmap cell $logic_cells { list [get_full_name $cell] [get_property $cell ref_name] }]"
}
set mux_cell [lindex $logic_cells 0]

# WORKLOAD ON THE CLOCK NETWORK
# Each pin of the tree's cells, each register and SRAM clock pin and the clk port must have an
# entry in the activity file, and the timer must have used that entry there (a clock pin left
# without one would get the clock's own rate of two toggles a period).
proc signal_pins {cell} {
  get_pins -of_objects $cell -filter "direction == input || direction == output"
}
set network_pins [list $root_pin]
dict for {cell kind} $through {
  foreach pin [signal_pins $cell] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      lappend network_pins $pin
    }
  }
}
lappend network_pins {*}[dict keys $sinks]
set missing {}
set differing {}
foreach pin $network_pins {
  set name [activity_name $pin]
  if {![info exists workload($name)]} {
    lappend missing $name
    continue
  }
  lassign $workload($name) rate duty
  lassign [get_property $pin activity] used_rate used_duty origin
  number $used_rate "toggle rate the timer used at $name"
  number $used_duty "duty the timer used at $name"
  if {abs($used_rate - $rate) > 1e-3 * $rate + 1.0 || abs($used_duty - $duty) > 0.002} {
    lappend differing "$name: workload {$rate $duty}, timer {$used_rate $used_duty $origin}"
  }
}
if {[llength $missing]} {
  fail "no activity from the workload at [llength $missing] of [llength $network_pins] clock-network pins: [lrange [lsort $missing] 0 9]"
}
if {[llength $differing]} {
  fail "the timer did not use the workload's activity at [llength $differing] clock-network pins: [lrange $differing 0 4]"
}

# EXTRACTED WIRES ON THE TREE
# A tree net without extracted wires would lose its wire's switching power.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
  fail "report_parasitic_annotation gives no count of unannotated drivers"
}
set unannotated [lmap name [regexp -all -inline -line {^[ \t]+\S+$} $text] { string trim $name }]
set tree_drivers {}
dict for {cell kind} $through {
  lappend tree_drivers {*}[lmap pin [get_pins -of_objects $cell -filter "direction == output"] { get_full_name $pin }]
}
set bare [lmap name $unannotated { expr {$name in $tree_drivers ? $name : [continue]} }]
if {[llength $bare]} {
  fail "[llength $bare] nets of the tree have no extracted wires in $spef_file: [lrange $bare 0 9]"
}

# POWER WITH THE WORKLOAD
# Each leaf instance's internal, switching and leakage power in W. An output's switching power
# is that of its whole net, wire and the pins of its loads, so the register and SRAM clock
# pins' capacitance is in the switching power of the cell that drives them.
proc instance_power {cell what} {
  set values [sta::instance_power $cell $::scene]
  if {[llength $values] != 4} {
    fail "power of [get_full_name $cell]: '$values' is not internal, switching, leakage and total"
  }
  lassign $values internal switching leakage total
  foreach value $values {
    number $value "$what power of [get_full_name $cell]"
  }
  if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-15} {
    fail "power of [get_full_name $cell]: $internal + $switching + $leakage is not its total $total"
  }
  return [list $internal $switching $leakage]
}

proc add {sum values} {
  lmap a $sum b $values { expr {$a + $b} }
}

set design {0.0 0.0 0.0}
set design_count 0
foreach cell [sta::network_leaf_instances] {
  set values [instance_power $cell "workload"]
  set design [add $design $values]
  incr design_count
  set workload_power($cell) $values
}
set timer_design [sta::design_power $scene]
if {[llength $timer_design] != 24} {
  fail "design_power gives [llength $timer_design] numbers, not 24"
}
set timer_total [number [lindex $timer_design 3] "the timer's total power"]
set timer_clock_cells [number [lindex $timer_design 15] "the timer's clock network power"]
set design_total [tcl::mathop::+ {*}$design]
# The timer adds in single precision, so the two agree to some 1e-5.
if {abs($design_total - $timer_total) > 1e-4 * abs($timer_total)} {
  fail "the instances add up to [format %.6e $design_total] W, the timer's total is [format %.6e $timer_total] W"
}

# CLOCK EDGE ALONE
# The registers' and SRAMs' internal power again, with every pin of theirs but the clock pin at
# zero toggles and its duty kept, so that what is left is the clock pin's own internal power
# under the same conditions ('when') as with the workload. The SRAMs' library puts each read and
# write's energy on A_CLK, so their part holds the accesses the workload makes.
set sink_cells {}
set kept_timer_duty 0
foreach {pin kind} $sinks {
  set cell [get_cells -of_objects $pin]
  dict set sink_cells $cell $kind
  foreach other [signal_pins $cell] {
    if {$other eq $pin} {
      continue
    }
    set name [activity_name $other]
    if {[info exists workload($name)]} {
      set duty [lindex $workload($name) 1]
    } else {
      set duty [number [lindex [get_property $other activity] 1] "duty the timer used at $name"]
      incr kept_timer_duty
    }
    sta::set_power_pin_activity $other 0.0 $duty
  }
}
set edge_power {}
dict for {cell kind} $sink_cells {
  dict set edge_power $cell [instance_power $cell "clock edge"]
}

# PARTS
set parts {tree_buffers clock_gates clock_mux register_clock_pins sram_clock_pins}
foreach part $parts {
  set part_power($part) {0.0 0.0 0.0}
  set part_count($part) 0
}
# One contribution for each instance of the network, whatever part it falls in.
set contributions {}
set workload_sinks {registers {0.0 0.0 0.0} srams {0.0 0.0 0.0}}
dict for {cell kind} $through {
  set part [dict get {buffer tree_buffers inverter tree_buffers gate clock_gates logic clock_mux} $kind]
  set part_power($part) [add $part_power($part) $workload_power($cell)]
  incr part_count($part)
  dict set contributions $cell [tcl::mathop::+ {*}$workload_power($cell)]
}
dict for {cell kind} $sink_cells {
  if {[dict exists $contributions $cell]} {
    fail "[get_full_name $cell] is both a cell of the tree and a sink"
  }
  set part [dict get {registers register_clock_pins srams sram_clock_pins} $kind]
  set internal [lindex [dict get $edge_power $cell] 0]
  if {$internal > [lindex $workload_power($cell) 0] + 1e-12} {
    fail "[get_full_name $cell]: its clock edge alone costs $internal W, more than its internal power\
      of [lindex $workload_power($cell) 0] W with the workload"
  }
  set part_power($part) [add $part_power($part) [list $internal 0.0 0.0]]
  incr part_count($part)
  dict set contributions $cell $internal
  dict set workload_sinks $kind [add [dict get $workload_sinks $kind] $workload_power($cell)]
}
set network {0.0 0.0 0.0}
foreach part $parts {
  set network [add $network $part_power($part)]
}
set network_total [tcl::mathop::+ {*}$network]
set contributions_total [tcl::mathop::+ 0.0 {*}[dict values $contributions]]
if {abs($network_total - $contributions_total) > 1e-9 * abs($contributions_total) + 1e-15} {
  fail "the parts add up to [format %.6e $network_total] W, the network's instances to [format %.6e $contributions_total] W"
}
# The timer's own clock group, the cells whose every output carries a clock, must be the
# tree's cells found above.
set tree_total [tcl::mathop::+ {*}$part_power(tree_buffers) {*}$part_power(clock_gates) {*}$part_power(clock_mux)]
if {abs($tree_total - $timer_clock_cells) > 1e-3 * abs($timer_clock_cells) + 1e-9} {
  fail "the tree's cells add up to [format %.6e $tree_total] W, the timer's clock group to [format %.6e $timer_clock_cells] W"
}
if {$part_count(clock_mux) != 1 || $part_count(sram_clock_pins) != [llength $macros] || !$part_count(register_clock_pins)} {
  fail "[array get part_count]: not one multiplexer, [llength $macros] SRAMs and some registers"
}

# REPORT LINES
proc mw {watts} {
  format %.4f [expr {[number $watts "a power"] * 1e3}]
}
proc power_words {values} {
  lassign $values internal switching leakage
  list internal_mw [mw $internal] switching_mw [mw $switching] leakage_mw [mw $leakage] \
    total_mw [mw [expr {$internal + $switching + $leakage}]]
}
set lines {}
foreach part $parts {
  lappend lines [list clock_power $level part $part count $part_count($part) {*}[power_words $part_power($part)]]
}
lappend lines [list clock_power $level clock_network {*}[power_words $network]]
lappend lines [list clock_power $level design count $design_count {*}[power_words $design]]
lappend lines [list clock_power $level share_percent [format %.2f [expr {100.0 * $network_total / $design_total}]]]

# OUTPUT
set commit [exec git -C $repository describe --always --dirty]
proc sum_of {file} {
  lindex [exec sha1sum $file] 0
}
set header [list \
  "# power of the clock network of $clock_name, $level, typical corner (1.20 V, 25 C), from the sign-off workload's activity; mW" \
  "# run folder $run_dir; layout $odb_file (sha1 [sum_of $odb_file]); wires $spef_file; activity $activity_file (sha1 [sum_of $activity_file]), $applied pins and ports set" \
  "# constraints $sdc_file with $sdc_helper, clocks propagated; libraries [join $liberty_files {, }]; commit $commit" \
  "# tree: found from port $root_port by connectivity through buffers, inverters, clock gates (CLK pin) and the multiplexer [get_full_name $mux_cell]; $other_loads other loads on its nets; scan_clk's side of the multiplexer left out" \
  "# tree_buffers, clock_gates, clock_mux: the timer's internal + switching + leakage power of each cell; the switching power of a clock net, wire and the pins of its loads, falls to its driver, so the register and SRAM clock pins' capacitance is in the driving cells' switching power" \
  "# register_clock_pins, sram_clock_pins: internal power of the registers (SRAMs) with every pin but CLK (A_CLK) at zero toggles and its duty kept, the clock edge's own cost; the SRAM library charges each read and write on A_CLK" \
  "# with the whole workload the registers' internal power is [mw [lindex [dict get $workload_sinks registers] 0]] mW and the SRAMs' [mw [lindex [dict get $workload_sinks srams] 0]] mW; $kept_timer_duty of their other pins had no entry and kept the timer's duty" \
  "# the net from port $root_port to its first buffer is driven from outside and counted in no part, as in sign-off's total; the timer's own clock group (cells whose every output carries a clock) is [mw $timer_clock_cells] mW, the tree's cells [mw $tree_total] mW" \
  "# design: every leaf instance with the workload, as sign-off's power check sums it"]
set output [open $report_file w]
puts $output [join [concat $header [lmap line $lines { join $line " " }]] "\n"]
close $output
puts [join [lmap line $lines { join $line " " }] "\n"]
puts "clock power written to $report_file"
