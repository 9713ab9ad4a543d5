# Steps that the flow's tool may do better than with OpenROAD's commands alone. The tool
# include names a file in LAYOUT_HOOKS that redefines them.
proc clock_tree_limits {} {
  return {}
}

proc repair_settings {} {
}

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

proc repair_extracted {hold_margin setup_options} {
  extract_for_timing $::results/reports/extracted.spef
  global_route -start_incremental
  repair_timing -setup {*}$setup_options
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $::route_end_iteration -output_drc $::results/reports/drt_violations.rpt
}

if {[setting LAYOUT_HOOKS ""] ne ""} {
  source $::env(LAYOUT_HOOKS)
}
