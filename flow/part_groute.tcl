source flow/common.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -verbose -congestion_report_file $results/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_corners $results/reports/grt_before_repair.rpt

# repair on the routes, then route the touched nets again
global_route -start_incremental
repair_design
set options {}
# a grade's own setup margin for repair, where it sets one
if {[info exists setup_margin]} {
  lappend options -setup_margin $setup_margin
}
if {$setup_repair_keeps_logic} {
  lappend options -skip_pin_swap
}
repair_timing -setup {*}$options
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup {*}$options
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/grt_congestion_final.rpt

estimate_parasitics -global_routing
report_corners $results/reports/grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/grt_timing.rpt
report_design_area > $results/reports/grt_area.rpt
save_stage grt
