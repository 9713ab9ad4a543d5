# ECO 6, last session: the released database again with the joins, and the changed nets'
# wires taken from the routing session, so that everything else (cell and pin order, marks)
# stays the release's. Then extraction and timing in every mode at SS and FF.
source flow/common.tcl
source flow/eco6_procs.tcl
source flow/eco6_wires.tcl
set release [setting RELEASE build/pnr/pls_top_eco5]
read_db $release/final.odb
set block [ord::get_db_block]

lassign [apply_joins $block [setting JOINS $results/reports/eco6_joins.tsv]] changed cells
set routing [read_def_routing $results/eco6_routed.def [dict keys $changed]]
dict for {name change} $changed {
  set net [find_net $block $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![dict exists $routing $name]} {
    error "eco6: $name is not in the routing session's DEF"
  }
  set paths [encode_def_wire $block $net [dict get $routing $name]]
  puts "eco6: $name routed in $paths paths"
}
report_changed_wires $block $results/reports/eco6_wires.tsv

write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
write_db $results/final.odb
write_def $results/final.def

set ::clock_tree_built 1
source flow/top_scenes.tcl
check_placement -verbose
report_design_area > $results/reports/final_area.rpt
extract_for_timing $results/final.spef
report_scenes $results/reports/final_scenes.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_scenes.rpt
