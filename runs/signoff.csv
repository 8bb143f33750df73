name,figure,value
crieff_sd,bench_cycles_per_vector,3
crieff_sd,bench_latency_cycles,3102
crieff_sd,cell_area_um2,1.74126e+06
crieff_sd,core_area_um2,4.65067e+06
crieff_sd,die_area_um2,4.74743e+06
crieff_sd,excepted_endpoints,66
crieff_sd,exceptions,7
crieff_sd,hold_slack_ns,0.109781
crieff_sd,latency_spread_cycles,0
crieff_sd,max_delays_ns,6.666
crieff_sd,period_ns,6.666
crieff_sd,power_mw,67.3743
crieff_sd,setup_slack_ns,0.428335
crieff_sd,synth_cells,110265
crieff_sd,timed_endpoints,53122
crieff_sd,wire_length_um,5.74992e+06
crieff_sd_revb,bench_cycles_per_vector,3
crieff_sd_revb,bench_latency_cycles,3102
crieff_sd_revb,cell_area_um2,1.7401e+06
crieff_sd_revb,core_area_um2,4.16493e+06
crieff_sd_revb,die_area_um2,4.25811e+06
crieff_sd_revb,excepted_endpoints,64
crieff_sd_revb,exceptions,7
crieff_sd_revb,hold_slack_ns,0.128453
crieff_sd_revb,latency_spread_cycles,0
crieff_sd_revb,max_delays_ns,6.666
crieff_sd_revb,period_ns,6.666
crieff_sd_revb,power_mw,68.2394
crieff_sd_revb,setup_slack_ns,0.442783
crieff_sd_revb,synth_cells,110265
crieff_sd_revb,timed_endpoints,53121
crieff_sd_revb,wire_length_um,5.62509e+06
