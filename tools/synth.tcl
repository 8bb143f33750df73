# WORDS
set top ""
set out ""
set sdc ""
set sdc_dir ""
set threads 1
set liberties {}
set lefs {}
set parameters {}
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top { set argv [lassign $argv top] }
        -out { set argv [lassign $argv out] }
        -sdc { set argv [lassign $argv sdc] }
        -sdc_dir { set argv [lassign $argv sdc_dir] }
        -threads { set argv [lassign $argv threads] }
        -liberty { set argv [lassign $argv file]; lappend liberties $file }
        -lef { set argv [lassign $argv file]; lappend lefs $file }
        -parameter { set argv [lassign $argv value]; lappend parameters $value }
        -- { set sources $argv; set argv {} }
        default { error "synth.tcl: unknown word $word" }
    }
}
foreach {name value} [list -top $top -out $out -sdc $sdc -liberty $liberties -lef $lefs -- $sources] {
    if {$value eq ""} { error "synth.tcl: $name is missing" }
}

# LIBRARIES
# The cells' Liberty comes first, since the first file sets the units, and the macros' last.
set_thread_count $threads
foreach file $liberties { read_liberty $file }
read_lef -tech [lindex $lefs 0]
foreach file [lrange $lefs 1 end] { read_lef $file }

# Layout swaps each flip-flop for its scan twin, so synthesis leaves the scan cells alone. The design
# has no latch and no three-state net, the delay cells are for hold repair, the clock gate without a
# test enable would escape scan, and the platform keeps dfrbp_2 out of general use.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2}

# DESIGN RULES
# Registers keep their names and stay apart, also where two copies hold the same value, so that the
# netlist can be compared with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules stay as groups of cells for the count by unit; logic is still optimised across their borders.
set_keep_hierarchy -all -across

# DESIGN
set command [list read_rtl -top $top]
foreach value $parameters { lappend command -parameter $value }
{*}$command {*}$sources
link_design $top

set module_of {}
foreach cell [get_cells * -filter "is_hierarchical == 1"] {
    dict set module_of [get_full_name $cell] [get_property $cell ref_name]
}

if {$sdc_dir eq ""} {
    read_sdc $sdc
} else {
    read_sdc -read_dir $sdc_dir $sdc
}

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set counts {}
set areas {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set instance [lindex [split $name /] 0]
    if {$instance eq $name || ![dict exists $module_of $instance]} { set instance "" }
    set library_cell [get_property $cell ref_name]
    set kind logic
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[dict exists $registers $name]} {
        set kind register
    } elseif {[get_property $cell is_buffer] || [string match sg13g2_tie* $library_cell]} {
        set kind buffer
    }
    set key "$instance $kind"
    dict incr counts $key
    set area [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
    dict set areas $key [expr {$area + [get_property $cell area]}]
}

set table [open $out/instances.tsv w]
puts $table [join {instance module logic registers buffers macros area_um2} \t]
foreach instance [lsort [concat [list ""] [dict keys $module_of]]] {
    set row [list [expr {$instance eq "" ? "-" : $instance}] [expr {$instance eq "" ? $top : [dict get $module_of $instance]}]]
    set area 0.0
    foreach kind {logic register buffer macro} {
        set key "$instance $kind"
        lappend row [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        if {[dict exists $areas $key]} { set area [expr {$area + [dict get $areas $key]}] }
    }
    lappend row [format %.1f $area]
    puts $table [join $row \t]
}
close $table

# NETLIST
write_netlist -flat -paths $out/$top.v
