set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
set read_options {}
if {[lindex $sources 0] eq "-blackbox"} {
  set read_options [lrange $sources 0 1]
  set sources [lrange $sources 2 end]
}
file mkdir $out
set_thread_count 8

# slow-corner libraries, RVT first, so that it sets the units and gives the flops.
# LVT and SLVT come in where the clock needs them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last, since their views are in ns
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# barred are the flops without a scan twin (DFFHQx4, the low-active and the set-reset
# ones), latches, scan flops and clock gates, because the flow swaps in the scan flops
# and clock gates come only from the RTL, and the smallest sizes, as in the platform
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# the clock-gate wrapper's own cell
unset_dont_use ICGx2_ASAP7_75t_R

# every register of the RTL keeps its name and stored value, for the equivalence
# and register checks of sign-off
read_rtl -top $top {*}$read_options $sources
set_reset_inputs [expr {$top eq "pls_top" ? {rst_n axil_rst_n} : {rst_n}}]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates, the divider's select and the grade's reset gates stay, even where their enable looks constant, and the
# divider's output net keeps its name, which the constraints look up
set_dont_touch [get_cells -quiet -hierarchical *u_icg]
set_dont_touch [get_cells -quiet -hierarchical *u_bypass_*]
# the 1.12 GHz grade's reset gates at the ports, where a reset pin enters only the last gate
set_dont_touch [get_cells -quiet -hierarchical *u_reset_gate_*]
set divider_nets [get_nets -quiet -hierarchical *.clk_div]
if {[llength $divider_nets]} {
  set_dont_touch $divider_nets
}

synthesize -stages $out/stages

# the constraints are read again, so that the reports find the clocks on mapped cells
read_sdc -read_dir /opt/signoff $sdc

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
