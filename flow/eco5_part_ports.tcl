# The top's slack at each pin of the partition, worst over its four copies and every mode, at
# SS for setup and FF for hold, on the release's top with the release's partition views: how
# far the partition's port paths may slow in ECO 5 (specification, section "ECO 5: power
# recovery").
source flow/eco5_load.tcl
set table [setting PORT_SLACKS $results/reports/partition_port_slacks.tsv]
set worst {}
foreach inst [get_cells -filter "ref_name == $partition_master"] {
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![dict exists $worst $port]} {
      dict set worst $port {INF INF}
    }
    lassign [dict get $worst $port] s h
    if {$setup ne "INF" && ($s eq "INF" || $setup < $s)} {
      set s $setup
    }
    if {$hold ne "INF" && ($h eq "INF" || $hold < $h)} {
      set h $hold
    }
    dict set worst $port [list $s $h]
  }
}
file mkdir [file dirname $table]
set out [open $table.partial w]
puts $out "port\tsetup_ps\thold_ps"
foreach port [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $port] s h
  puts $out [format "%s\t%s\t%s" $port $s $h]
}
close $out
file rename -force $table.partial $table
puts "ports: [dict size $worst] pins of $partition_master, table $table"
