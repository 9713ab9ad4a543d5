# The 1.12 GHz grade's last fix at the top, a scripted ECO on the routed database with its
# spare groups (specification, section "1.12 GHz grade"). The trees of scan_en and test_mode
# are constant in every mode, so timing sees no slew on them and repair left an INVx1 of the
# scan_en tree driving 25 fF (363 ps of slew at SS in the sign-off of build 15). Here their
# case analysis is lifted and the slew and load limits are repaired on the extracted wires in
# every scene, with the router's incremental mode; spares, ties and every other dont_touch
# cell stay.
source flow/common.tcl
set release [setting RELEASE build/pnr/pls_top_1120mhz_spares]
read_db $release/final.odb
set ::clock_tree_built 1
source flow/top_scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set before [cell_masters]

remove_fillers
extract_for_timing $results/reports/eco_extracted.spef
# the constants of each mode, as its constraints set them
set constants {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1} capture {scan_en 0 test_mode 1}}
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
report_check_types -max_slew -max_capacitance -violators > $results/reports/eco_before_limits.rpt
global_route -start_incremental
repair_design -slew_margin $slew_margin
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter $route_end_iteration -output_drc $results/reports/eco_drt_violations.rpt

# the change, cell by cell
set after [cell_masters]
set changes [open $results/reports/eco_changes.tsv w]
puts $changes "instance\tbefore\tafter"
set counts {added 0 removed 0 resized 0}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    puts $changes "$name\t-\t$master"
    dict incr counts added
  } elseif {[dict get $before $name] ne $master} {
    puts $changes "$name\t[dict get $before $name]\t$master"
    dict incr counts resized
  }
}
dict for {name master} $before {
  if {![dict exists $after $name] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    puts $changes "$name\t$master\t-"
    dict incr counts removed
  }
}
close $changes
puts "grade eco: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized"

# the constants back, for the reports
foreach mode $modes {
  set_mode $mode
  dict for {port value} [dict get $constants $mode] {
    set_case_analysis $value [get_ports $port]
  }
}
report_check_types -max_slew -max_capacitance -violators > $results/reports/eco_after_limits.rpt
filler_placement $filler_masters
global_connect
check_placement -verbose
report_design_area > $results/reports/final_area.rpt
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
save_stage final

extract_for_timing $results/final.spef
report_scenes $results/reports/final_scenes.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_scenes.rpt
