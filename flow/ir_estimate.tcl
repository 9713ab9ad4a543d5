source flow/common.tcl
load_stage place_detail
estimate_parasitics -placement

# the partitions' views carry no power: each takes its own run's figure
if {$level eq "top"} {
  set report [open $partition_power_report]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $report] -> partition_power
  close $report
  foreach inst [instances_of $partition_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
  }
}

report_power > $results/reports/power.rpt
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
