source flow/common.tcl

read_verilog $netlist
link_design $design

# scan flops before the constraints, which name their pins
source flow/scan_swap.tcl
read_sdc $constraints
set_wire_values
set_dont_use $dont_use

# core from the scan netlist's area
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $x_grid]
set core_height [snap_up [expr {$core_area / $core_width}] $y_grid]

# a grade that must drop in where a release stands takes that release's core
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  set core_area [expr {$core_width * $core_height}]
}

# four banks side by side along the south edge, each with its pin channel on the left
set banks [instances_of $sram_master]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set bank_row [expr {[llength $banks] * ($bank_width + 2 * $sram_halo + $sram_pin_channel)}]
if {$core_width < $bank_row} {
  set core_width [snap_up $bank_row $x_grid]
  set core_height [snap_up [expr {$core_area / $core_width}] $y_grid]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set report [open $results/reports/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# banks ordered by their index, west to east, flush with the core's south edge
proc bank_index {inst} {
  if {![regexp {u_bank([0-9]+)} [$inst getName] -> index]} {
    error "bank [$inst getName] has no u_bank index"
  }
  return $index
}
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $banks]
set slot [expr {$core_width / [llength $banks]}]
set i 0
foreach bank $banks {
  set x [snap_down [expr {$core_margin + ($i + 1) * $slot - $bank_width}] $x_grid]
  place_macro -macro_name [$bank getName] -location [list $x $core_margin] -orientation $sram_orientation -exact
  $bank setPlacementStatus FIRM
  soft_blockage [expr {$x - $sram_halo - $sram_pin_channel}] $core_margin [expr {$x - $sram_halo}] \
    [expr {$core_margin + $bank_height}]
  puts $report [format "%s at %.3f %.3f %s" [$bank getName] $x $core_margin $sram_orientation]
  incr i
}

# signal pins on the north edge, off the power straps
set spans [strap_spans $strap_m5 $core_margin $core_right 0.06]
lassign [track_pattern $pin_layer x] offset pitch
set tracks [free_tracks $pin_end_margin [expr {$die_width - $pin_end_margin}] $offset $pitch $spans]
set ports [ordered_ports $pin_order]
foreach port $ports x [spread $tracks [llength $ports]] {
  place_pin -pin_name $port -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
}
puts $report "[llength $ports] pins on the $pin_edge edge, $pin_layer"
close $report

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

save_stage floorplan
