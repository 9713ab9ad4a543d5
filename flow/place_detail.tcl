source flow/common.tcl
load_stage place_global

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
if {$setup_repair} {
  set options {}
  if {$setup_repair_keeps_logic} {
    lappend options -skip_pin_swap
  }
  repair_timing -setup {*}$options
}

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

report_placed_timing $results/reports/place_detail_timing.rpt
report_design_area > $results/reports/place_detail_area.rpt
save_stage place_detail
