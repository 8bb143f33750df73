# LAYOUT AND CONSTRAINTS
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty -corner slow $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(DEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# RESULTS
set failed 0
proc verdict {name ok detail} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

# PENDING SLACK
# A negative slack passes only down to the figures of this level's routed slack row in
# signoff/pending (scripts/pending_slack.tcl).
set level $::env(LEVEL)
source scripts/pending_slack.tcl
set slack_key ${level}_route_slack
set slack_row [pending_slack_row signoff/pending $slack_key]

# CONSTRAINTS
# check_setup prints one line for each unconstrained endpoint, unclocked register, loop or
# missing clock; an SDC line that matches nothing stops read_sdc above.
set setup_log [file join [file dirname $::env(DEF)] check_setup.log]
log_begin $setup_log
check_setup -verbose
log_end
set findings [open $setup_log]
set setup_lines [string trim [read $findings]]
close $findings
verdict constraints [expr {$setup_lines eq ""}] "check_setup: [string range $setup_lines 0 300]"

# MACROS
set illegal {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![$inst isFixed] || [lsearch {R0 MX} [$inst getOrient]] < 0} {
      lappend illegal "[$inst getName] [$inst getOrient]"
    }
  }
}
verdict macros [expr {[llength $illegal] == 0}] "not fixed in R0 or MX: $illegal"

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {[llength $unconnected] == 0}] "unconnected supply pins: [lrange $unconnected 0 9]"

# ROUTES
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict routes [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted nets: [lrange $unrouted 0 9]"

# ROUTER DRC
set drc_file $::env(DRC_REPORT)
set markers 0
set report [open $drc_file]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
verdict router_drc [expr {$markers == 0}] "$markers markers in $drc_file"

# SLACK
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join [file dirname $::env(DEF)] check_route.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
verdict setup {*}[pending_slack_verdict setup $setup $slack_row $slack_key]
verdict hold {*}[pending_slack_verdict hold $hold $slack_row $slack_key]

puts "[expr {$failed == 0 ? "ROUTE CHECK PASS" : "ROUTE CHECK FAIL"}] $level"
if {$failed > 0} {
  exit 1
}
