# Worst setup and hold of each mode and corner on a level's routed database, and the count of
# endpoints within 20 ps of the flat-timing margins (+20 ps setup at SS, +5 ps hold at FF), for
# the record of a power recovery. RELEASE names the database's folder.
source flow/eco5_load.tcl
set table [setting MARGIN_TABLE $results/endpoint_margins.txt]
set setup_near [setting SETUP_NEAR 40.0]
set hold_near [setting HOLD_NEAR 25.0]

proc ends_under {scene check limit} {
  set ends {}
  foreach end [find_timing_paths -path_delay $check -scenes $scene -slack_max $limit -group_path_count 100000 \
    -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $end endpoint]] 1
  }
  dict size $ends
}

set out [open $table.partial w]
puts $out "scene\tsetup_ps\thold_ps\tsetup_under_${setup_near}\thold_under_${hold_near}"
foreach scene [sta::scenes] {
  set name [$scene name]
  set setup [worst_slack -max -scene $name]
  set hold [worst_slack -min -scene $name]
  set near_setup [expr {[string match *_$corner $name] ? [ends_under $name max $setup_near] : "-"}]
  set near_hold [expr {[string match *_$fast_corner $name] ? [ends_under $name min $hold_near] : "-"}]
  puts $out [format "%s\t%.2f\t%.2f\t%s\t%s" $name $setup $hold $near_setup $near_hold]
}
close $out
file rename -force $table.partial $table
puts [exec cat $table]
