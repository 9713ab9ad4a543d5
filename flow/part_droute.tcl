source flow/common.tcl
source flow/steps.tcl
set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $results/reports/drt_violations.rpt -droute_end_iter $route_end_iteration

# hold and setup on extracted wires, shift paths included
unset_case_analysis [get_ports scan_en]
set options {}
# a grade's own setup margin for repair, where it sets one
if {[info exists setup_margin]} {
  lappend options -setup_margin $setup_margin
}
if {$setup_repair_keeps_logic} {
  lappend options -skip_pin_swap
}
repair_extracted $hold_margin $options
report_corners $results/reports/drt_timing.rpt
save_stage drt
