source flow/common.tcl
set view_stage [setting VIEW_STAGE place_detail]
set routed [expr {$view_stage eq "final"}]
set ::clock_tree_built $routed
read_db $results/$view_stage.odb

# views are timed without set_driving_cell, which would count the clock port's driver into every arc
set views $results/abstract
file mkdir $views
set source [open $constraints]
set filtered [open $views/$design.views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered

# the routed partition is extracted before the constraints are read, so that the port
# budgets count from the mean clock arrival on the extracted tree
set_wire_values
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  read_sdc $views/$design.views.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $views/$design.views.sdc
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
