source flow/common.tcl
set ::clock_tree_built 1
load_stage drt
set_propagated_clock [all_clocks]

filler_placement $filler_masters
global_connect
check_placement -verbose
report_design_area > $results/reports/final_area.rpt
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
save_stage final

# extraction drops the router's patches, so it comes after the database is written
extract_for_timing $results/final.spef
report_corners $results/reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_timing.rpt
