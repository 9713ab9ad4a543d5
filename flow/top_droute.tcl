source flow/common.tcl
read_db $results/grt.odb
set ::clock_tree_built 1
source flow/top_scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $results/reports/drt_violations.rpt -droute_end_iter $route_end_iteration

# hold and setup on extracted wires in every scene
repair_extracted $hold_margin [list -setup_margin $setup_margin]
save_stage drt
report_scenes $results/reports/drt_scenes.rpt
