# ECO 6, first session: the joins of the plan made on the released routed top. Spare inputs
# leave their tie nets and spare outputs leave nothing, so no cell is added, moved, resized or
# removed. Every net whose pins change is listed for routing.
source flow/common.tcl
source flow/eco6_procs.tcl
source flow/eco6_wires.tcl
set release [setting RELEASE build/pnr/pls_top_eco5]
read_db $release/final.odb
set block [ord::get_db_block]

lassign [apply_joins $block [setting JOINS $results/reports/eco6_joins.tsv]] changed cells

set listing [open $results/reports/eco6_nets.txt w]
dict for {name change} $changed {
  puts $listing "$name\t$change"
}
close $listing
puts "eco6: [dict size $changed] nets change their pins"
report_changed_wires $block $results/reports/eco6_wires_before.tsv

set listing [open $results/reports/eco6_cells.txt w]
dict for {name master} $cells {
  puts $listing "$name\t$master"
}
close $listing

write_def $results/eco6_netlist.def
