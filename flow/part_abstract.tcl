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
  extract_for_timing $views/${design}_$corner.spef
  read_sdc $views/$design.views.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $views/$design.views.sdc
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# The view's clock tree paths span the earliest to the latest register, and the top's tree
# builder aims at the latest, so the mean latency of the registers goes beside the view for
# the top to balance them with its own.
set total 0.0
set count 0
# a grade leaves out the registers that latency_skip names, such as the spare flops, whose
# clock pins are tied
set skipped [expr {[info exists latency_skip] ? $latency_skip : {}}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern [get_full_name $cell]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[string match SDF* [get_property $cell ref_name]]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set latency [open $views/${design}_$corner.latency w]
puts $latency [format %.2f [expr {$total / $count}]]
close $latency
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
