# Layout steps that only laypnr has. The layout scripts in flow/ call these procedures by
# their project names; flow/layout.mk passes this file's path as PNR_HOOKS.

# routed_repair: setup margin, hold margin (ns), limit margin, capacitance reserve (percent)
# laypnr's routed repair loop: slew, load, setup and hold repair on extracted wires at every
# corner loaded, then routing and extraction again, with rounds that lose taken back.
# limit_margin is the percent of each slew and capacitance limit kept in hand.
# capacitance_reserve goes to laypnr's -fill_share as a thousandth: above a share of 0.002,
# laypnr adds ten times the share to the wire capacitance of the nets near its target (12
# percent for a share of 0.012) and keeps the share of the period in hand besides.
proc routed_repair {setup_margin hold_margin limit_margin capacitance_reserve} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -fill_share [format %.4g [expr {$capacitance_reserve / 1000.0}]] \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -route_args {-droute_end_iter 64}
}

# bounded_clock_tree: skew limit (ns), then the tree options that OpenROAD also takes
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc bounded_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}
