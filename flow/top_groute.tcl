source flow/common.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
source flow/top_scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# A pin under a partition is reached on M7 alone, straight across the partition, while repair
# placed its buffers beside the pins in the southwest, which cost a wire across, along the
# band and back (450 ps at SS). The buffers and inverters behind each such pin move into the
# band straight north of it, and the placer makes them legal.
set block [ord::get_db_block]
set south_row {}
foreach inst [instances_of $partition_master] {
  set box [$inst getBBox]
  if {[$box yMin] <= [dbu [expr {$core_margin + 0.01}]]} {
    lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
proc band_above {x} {
  foreach span $::south_row {
    lassign $span low high top
    if {$x > $low && $x < $high} {
      return [expr {$top + [dbu $::partition_halo]}]
    }
  }
  return ""
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set band [band_above $x]
  if {$band eq ""} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
      }
      $inst setLocation $x $band
      incr moved
      set other [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
      set next [[$inst findITerm $other] getNet]
    }
    if {$next eq "" || [llength [$next getITerms]] != 2} {
      break
    }
    set net $next
  }
}
puts "$moved port buffers moved into the band"
detailed_placement
estimate_parasitics -placement
report_scenes $results/reports/grt_ports_moved.rpt

global_route -verbose -congestion_report_file $results/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_scenes $results/reports/grt_before_repair.rpt

# repair on the routes, then route the touched nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# the kit's delay cells serve hold repair alone
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold $global_route_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/grt_congestion_final.rpt
save_stage grt

estimate_parasitics -global_routing
report_scenes $results/reports/grt_scenes.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/grt_scenes.rpt
report_design_area > $results/reports/grt_area.rpt
