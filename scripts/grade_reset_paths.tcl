# the paths from the reset pins to the ports that they gate, at SS in func against their bounds
# and at FF in the test modes for hold, each with the maximum delay or the clock that times it
source flow/common.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source flow/top_scenes.tcl
read_spef $results/final.spef

set table [setting RESET_TABLE $results/reports/reset_paths.txt]
set report [open $table.partial w]
puts $report "from\tto\tscene\tcheck\ttimed_by\tinput_ps\tlaunch_ps\tdelay_ps\tinside_ps\tslack_ps"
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
        puts $report [join [list $from $port $scene $check none none none none none none] \t]
        continue
      }

      # The path group and the input delay are read from the path's own report. The delay and
      # the time left inside the top count from the end of the input delay, the pin's launch.
      with_output_to_variable text {report_checks -from [get_ports $from] -to [get_ports $port] \
        -path_delay $check -scenes $scene -digits 3}
      if {![regexp -line {^Path Group: (.+)$} $text -> group]} {
        error "no path group for $from to $port in $scene"
      }
      set number {(-?[0-9]+\.[0-9]+)}
      if {![regexp -line "^\\s*$number\\s+$number\\s+\[v^\]\\s+input external delay\\s*\$" $text -> input launch]} {
        error "no input delay for $from to $port in $scene"
      }
      set timed_by [expr {[string trim $group] eq "path delay" ? "max_delay" : [string trim $group]}]
      set arrival [get_property $path arrival]
      set required [get_property $path required]
      puts $report [join [list $from $port $scene $check $timed_by [format %.1f $input] [format %.1f $launch] \
        [format %.1f [expr {$arrival - $launch}]] [format %.1f [expr {$required - $launch}]] \
        [format %.1f [get_property $path slack]]] \t]
    }
  }
}
close $report
file rename -force $table.partial $table
puts "reset paths: table $table"
