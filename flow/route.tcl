source [file join [file dirname [info script]] setup.tcl]

set stage $::env(ROUTE_STAGE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# PROPAGATED CLOCKS
# Stages after the tree read the SDC again with the tree built, so that clocks propagate and
# the port budgets count from the mean arrival.
if {$stage ne "cts"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# CLOCK TREE
# The gates move to their registers first (flow/clock_gates.tcl). The tree builder's skew
# bound covers its own skew and a reserve for routing, so that it balances the tree and
# spends no skew on timing. Leaves drive clusters of at most 8 sinks (the kit's fanout
# limit) within CLOCK_CLUSTER_DIAMETER, and the trunk takes buf_16 and buf_8
# (CLOCK_TREE_BUFFERS), whose drive carries 0.3 to 1 mm of wire a stage. A leaf cell
# (CLOCK_LEAF_BUFFER) and a slew aim at the register clock pins (CLOCK_MAX_SLEW, in ns) are
# passed only where the level sets them; otherwise the tree builder sizes leaves by load and
# aims at the libraries' slew.
# With CLOCK_GATES_TO_LOADS at 1 the tree is built twice: the first build makes the whole
# tree, every gate then moves to the middle of its first loads, and the second build makes
# the part above the gates again (the clock ports' nets and the multiplexer's output,
# -clk_nets) to the gates' new places, keeping each gate's subtree. The layouts are built
# with 0, one build (runs/clock_tree.rst, Gates beside their first loads). Either way the
# stage reports the largest distance from a gate to the middle of its first loads.
if {$stage eq "cts"} {
  source $::env(PNR_HOOKS)
  source [file join [file dirname [info script]] clock_gates.tcl]
  set leaf_option [expr {$::env(CLOCK_LEAF_BUFFER) ne "" ? [list -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER)] : {}}]
  set slew_option [expr {$::env(CLOCK_MAX_SLEW) > 0 ? [list -max_slew $::env(CLOCK_MAX_SLEW)] : {}}]
  set tree_options [list -root_buf sg13g2_buf_16 \
    -buf_list $::env(CLOCK_TREE_BUFFERS) {*}$leaf_option \
    -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    -distance_between_buffers 800 -apply_ndr half {*}$slew_option]
  bounded_clock_tree $::env(CLOCK_MAX_SKEW) {*}$tree_options
  if {$::env(CLOCK_GATES_TO_LOADS)} {
    gates_to_first_loads $gate_masters
    detailed_placement
    set mux [$block findInst u_clock_mux.u_cell]
    set top_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm scan_clk] getNet] [[$mux findITerm X] getNet]]
    bounded_clock_tree $::env(CLOCK_MAX_SKEW) {*}$tree_options -clk_nets [lmap net $top_nets { $net getName }]
  }

  # ROOT AND PIN BUFFERS
  # The tree builder puts the root at the middle of the sinks, 320 um from the multiplexer,
  # whose output then drives that wire, and the clk pin's buffer halfway to the multiplexer.
  # Each goes beside its driver instead, where its own drive takes the long wire.
  # A root that drives a single buffer takes that buffer's loads, since every sink passes
  # through both.
  set mux [$block findInst u_clock_mux.u_cell]
  set mux_box [$mux getBBox]
  set root_net [[$mux findITerm X] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $mux} {
      set root [$iterm getInst]
      $root setLocation [$mux_box xMax] [$mux_box yMin]
    }
  }
  while {1} {
    set trunk_net [[$root findITerm X] getNet]
    set loads [lmap iterm [$trunk_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      break
    }
    set single [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$single getMaster] getName]]} {
      break
    }
    set single_net [[$single findITerm X] getNet]
    foreach iterm [$single_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $trunk_net
      }
    }
    odb::dbInst_destroy $single
    odb::dbNet_destroy $single_net
  }
  set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm getInst] ne $mux} {
      [$iterm getInst] setLocation [$clock_pin xMin] [expr {[$clock_pin yMin] - 20 * $dbu}]
    }
  }

  # FANOUT LIMIT
  # The tree builder, and the SRAM taps after it, can leave a trunk net over the kit's fanout
  # limit of 8. Its driver is copied in place and the copies split the loads by position, so
  # that no level is added. A driver's input net then has more loads, and is split in turn
  # where that takes it over the limit.
  proc split_clock_fanout {} {
    set copies [llength [lmap inst [$::block getInsts] { expr {[string match clock_fanout_copy_* [$inst getName]] ? $inst : [continue]} }]]
    set made 0
    set tree_nets [list [[$::mux findITerm X] getNet]]
    for {set index 0} {$index < [llength $tree_nets]} {incr index} {
      set net [lindex $tree_nets $index]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
          lappend tree_nets [[[$iterm getInst] findITerm X] getNet]
        } elseif {[string match sg13g2_*lgcp_* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
        }
      }
    }
    set index 0
    while {$index < [llength $tree_nets]} {
      set net [lindex $tree_nets $index]
      incr index
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      if {[llength $loads] <= 8 || $driver eq ""} {
        continue
      }
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "clock net [$net getName] has [llength $loads] loads and no buffer to copy"
      }
      # Where the SRAM taps took the net over the limit, the copies take the taps alone and
      # the registers keep the tree builder's balance; otherwise loads split by position.
      set taps [lmap iterm $loads { expr {[regexp {^(sram_clock_tap|clock_fanout_copy)_} [[$iterm getInst] getName]] ? $iterm : [continue]} }]
      set others [lmap iterm $loads { expr {$iterm in $taps ? [continue] : $iterm} }]
      if {[llength $taps] && [llength $others] <= 8} {
        set loads [concat [lmap iterm $others { list $iterm 0 }] [lmap iterm $taps { list $iterm 0 }]]
        set groups [expr {1 + ([llength $taps] + 7) / 8}]
        set first_size [llength $others]
        set size 8
      } else {
        set loads [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [$iterm getAvgXY] 1] }]]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set first_size $size
      }
      set input_net [[$buffer findITerm A] getNet]
      for {set group 1} {$group < $groups} {incr group} {
        # A copy removed since an earlier call leaves a gap in the numbers, so the next free
        # name is taken.
        while {[$::block findInst clock_fanout_copy_$copies] ne "NULL" || [$::block findNet clock_fanout_copy_${copies}_net] ne "NULL"} {
          incr copies
        }
        set name clock_fanout_copy_$copies
        set copy [odb::dbInst_create $::block [$buffer getMaster] $name]
        set copy_net [odb::dbNet_create $::block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        foreach entry [lrange $loads [expr {$first_size + ($group - 1) * $size}] [expr {$first_size + $group * $size - 1}]] {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
        $copy setPlacementStatus PLACED
        incr copies
        incr made
      }
      # The input net is looked at again.
      lappend tree_nets $input_net
    }
    puts "clock tree fanout: $made driver copies"
  }

  # CLOCK BUFFER DOWNSIZING
  # Only where the level sets a slew limit for leaves or trunk (flow/clock_downsize.tcl).
  if {$::env(CLOCK_DOWNSIZE_LEAF_SLEW) > 0 || $::env(CLOCK_DOWNSIZE_TRUNK_SLEW) > 0} {
    source [file join [file dirname [info script]] clock_downsize.tcl]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    downsize_clock_buffers $::env(CLOCK_DOWNSIZE_LEAF_SLEW) $::env(CLOCK_DOWNSIZE_TRUNK_SLEW) \
      $::env(CLOCK_DOWNSIZE_MARGIN)
  }

  detailed_placement
  source [file join [file dirname [info script]] clock_srams.tcl]

  # REPAIR
  # After the tree the SDC is read again, so that the port budgets count from the mean arrival.
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets
  repair_timing -setup -repair_tns 100
  # Hold into the SRAMs needs a margin, since their hold arcs grow with the input slew.
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  check_placement -verbose
  report_gate_loads $gate_masters
}

# GLOBAL ROUTE
# Crowded Metal2 slows the detailed router most, so the lower layers keep more room.
if {$stage eq "route_global"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  # The router keeps the report's name for the later incremental routes, which would write
  # over it, and writes none for a route without overflow, so the first route's report is
  # copied at once.
  set router_report $::env(REPORTS_DIR)/router_congestion.rpt
  set congestion_report $::env(REPORTS_DIR)/route_global_congestion.rpt
  file delete -force $router_report $congestion_report
  global_route -congestion_iterations 50 -congestion_report_file $router_report -verbose
  if {[file exists $router_report]} {
    file copy $router_report $congestion_report
  } else {
    close [open $congestion_report w]
  }
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.05

  # SRAM CLOCK TRIM
  # The SRAM clock pins are trimmed to their offset once more on the global routes, which
  # the routed wires follow more closely than the placement estimate.
  source [file join [file dirname [info script]] clock_sram_trim.tcl]
  trim_sram_clocks $::env(SRAM_CLOCK_OFFSET) $::env(SRAM_CLOCK_TRIM) {estimate_parasitics -global_routing}
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# DETAILED ROUTE AND FILL
# Plain fill cells only, because decap cells break the Metal1 spacing rule M1.b.
if {$stage eq "route_detail"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 50
  detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

# DATABASE
# Written before any extraction, which would drop the router's patches.
write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def

# TIMING AT BOTH CORNERS
if {$stage eq "route_detail"} {
  read_extracted_wires $::env(RESULTS_DIR)/$stage.spef
} elseif {$stage eq "route_global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report_file $::env(REPORTS_DIR)/$stage.rpt
report_design_area > $report_file
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
puts [exec head -n 8 $report_file]
