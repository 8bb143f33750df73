source [file join [file dirname [info script]] setup.tcl]

# GLOBAL ROUTE OF THE CLOCK TREE DATABASE
# The route_global stage's first call, with a report of every overflowing gcell edge; the
# database is not written.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
