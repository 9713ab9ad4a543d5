source flow/common.tcl
load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -keep_resize_below_overflow $spreading_resize_overflow -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

report_placed_timing $results/reports/place_global_timing.rpt
save_stage place_global
