source flow/common.tcl
set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $results/reports/drt_violations.rpt -droute_end_iter $route_end_iteration
save_stage drt
