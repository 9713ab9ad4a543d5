# flat setup and hold across both levels on extracted wires, one session a corner; linked
# from Liberty alone, so that each partition is its netlist and not its timing view
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER SS]
set modes {func shift capture}
set constraints [setting SDC constraints/pls_top_func.sdc]
set top_netlist [setting TOP_NETLIST build/pnr/pls_top/final.v]
set part_netlist [setting PART_NETLIST build/pnr/pls_part/final.v]
set top_spef [setting TOP_SPEF build/pnr/pls_top/final.spef]
set part_spef [setting PART_SPEF build/flat_timing/pls_part.spef]
set report_file [setting FLAT_REPORT build/flat_timing/flat_$corner.rpt]
set_thread_count [setting THREADS 8]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier -no_black_boxes pls_top

# scenes come first, so that every scene has the parasitics, and the parasitics before the
# constraints, so that the port budgets take their reference register on the extracted tree
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [lmap library [get_libs *] {get_name $library}]
}

proc read_parasitics {} {
  read_spef $::top_spef
  foreach partition $::partitions {
    read_spef -path $partition $::part_spef
  }
}

set partitions [lsort [lmap cell [get_cells -filter "ref_name == pls_part" *] {get_full_name $cell}]]
read_parasitics

# the parasitics are read again after the constraints, because a load that they set is timed
# wrongly until then
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode [string map [list _func _$mode] $constraints]
}
read_parasitics

# the partitions' SRAMs have a typical view alone, and their own constraints, which are not
# read here, derate them as the top's derate its staging macros
foreach mode $modes {
  set_mode $mode
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
}


set report [open $report_file w]
set failures 0

# every loaded net must carry parasitics; a driver without a load has none to carry
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[llength [get_pins -quiet $name]] != 1} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net]] > 0} {
    lappend unannotated $name
  }
}
puts $report "[llength $unannotated] loaded nets without parasitics"
if {[llength $unannotated]} {
  incr failures
  puts $report "FAIL unannotated: [lrange $unannotated 0 19]"
}

foreach mode $modes {
  set scene ${mode}_$corner
  set_scene $scene
  set_propagated_clock [all_clocks]

  # an endpoint that a maximum delay bounds, or the forwarded clock's own port, counts as
  # constrained
  with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock}
  set open_ends {}
  foreach line [split $unconstrained \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && ([llength [get_clocks -quiet $name]] ||
        ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]])} {
      continue
    }
    with_output_to_variable bound {report_checks -to $name -path_delay max -format end}
    if {![regexp {VIOLATED|MET} $bound]} {
      lappend open_ends $name
      puts $report $bound
    }
  }
  if {[llength $open_ends]} {
    incr failures
    puts $report "FAIL $scene unconstrained: $open_ends"
  }

  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]}]
  set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]}]
  puts $report [format "%-12s setup WNS %8.2f TNS %10.2f  hold WNS %8.2f TNS %10.2f" \
    $scene $setup $setup_tns $hold $hold_tns]
  foreach {check value} [list setup $setup hold $hold] {
    if {$value < 0} {
      incr failures
      puts $report "FAIL $scene $check [format %.2f $value] ps"
    }
  }
  report_checks -path_delay min_max -scenes $scene -group_path_count 3 -format full_clock_expanded \
    -digits 2 >> $report_file
}

# worst slack of the paths that each functional clock captures
set_scene func_$corner
foreach clock {clk clk_lite axil_clk} {
  set line [format "%-12s %-9s" func_$corner $clock]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -scene func_$corner]
    if {[llength $paths] == 0} {
      incr failures
      puts $report "FAIL func_$corner $clock: no $check path"
      continue
    }
    append line [format "  %s %8.2f" $check [get_property [lindex $paths 0] slack]]
  }
  puts $report "clock $line"
}

source scripts/clock_balance.tcl
close $report
puts "flat timing $corner: $failures failure(s), see $report_file"
exit [expr {$failures ? 1 : 0}]
