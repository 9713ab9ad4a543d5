# the paths from the reset pins to the ports that they gate, at SS in func against their
# bounds, and at FF in the test modes for hold
source flow/common.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source flow/top_scenes.tcl
read_spef $results/final.spef

set report [open $results/reports/reset_paths.txt w]
puts $report "from\tto\tscene\tcheck\tarrival_ps\tslack_ps"
set ends {
  rst_n {m_axi_arvalid m_axi_awvalid m_axi_wvalid sh_req_ready sh_rsp_valid}
  axil_rst_n {s_axil_awready s_axil_wready s_axil_arready s_axil_rvalid s_axil_bvalid}
}
foreach {from ports} $ends {
  foreach port $ports {
    foreach {scene check} {func_SS max shift_FF min capture_FF min} {
      set path [lindex [find_timing_paths -from [get_ports $from] -to [get_ports $port] -path_delay $check \
        -scene $scene] 0]
      if {$path eq ""} {
        puts $report "$from\t$port\t$scene\t$check\tnone\tnone"
        continue
      }
      puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $from $port $scene $check [get_property $path arrival] \
        [get_property $path slack]]
    }
  }
}
close $report
