source flow/common.tcl
read_db $results/place_detail.odb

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
read_sdc $views/$design.views.sdc
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
