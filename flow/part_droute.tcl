source flow/common.tcl
set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $results/reports/drt_violations.rpt -droute_end_iter $route_end_iteration

# hold and setup on extracted wires, shift paths included, with the router's own repair rounds
unset_case_analysis [get_ports scan_en]
set options {}
if {$setup_repair_keeps_logic} {
  lappend options -skip_pin_swap
}
repair_routed_timing -hold_margin $hold_margin -repair_args $options \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
  -route_args [list -droute_end_iter $route_end_iteration]
report_corners $results/reports/drt_timing.rpt
save_stage drt
