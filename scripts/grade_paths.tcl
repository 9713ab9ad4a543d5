# The worst setup path of each endpoint in the functional mode at SS on a level's routed
# database, with its start, for the classes of the 1.12 GHz grade's plan (specification,
# section "1.12 GHz grade"). RELEASE names the database's folder and PATH_TABLE the table.
source flow/eco5_load.tcl
set table [setting PATH_TABLE $results/grade_paths.tsv]
set limit [setting PATH_SLACK_MAX 60.0]
set out [open $table.partial w]
puts $out "slack_ps\tstart\tend"
set count 0
foreach path [find_timing_paths -path_delay max -scenes func_$corner -slack_max $limit -group_path_count 100000 \
  -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.2f\t%s\t%s" [get_property $path slack] $start $end]
  incr count
}
close $out
file rename -force $table.partial $table
puts "grade_paths: $count endpoints under $limit ps in func_$corner, written to $table"
