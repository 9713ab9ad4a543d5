source flow/common.tcl

read_verilog $netlist
link_design $design

# scan flops before the constraints, which name their pins
source flow/scan_swap.tcl
read_sdc $constraints
set_wire_values
set_dont_use $dont_use

set block [ord::get_db_block]
set report [open $results/reports/floorplan.rpt w]

# partitions by instance name
set partitions {}
foreach inst [instances_of $partition_master] {
  if {![regexp {(u_part[0-9]+)$} [$inst getName] -> name]} {
    error "partition [$inst getName] has no u_part index"
  }
  dict set partitions $name $inst
}
set part_master [[dict get $partitions u_part0] getMaster]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]

# band wires, counted from the partition's pins
set part_pins {}
set mouth_pins 0
foreach mterm [$part_master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  set box [$mterm getBBox]
  lappend part_pins [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {![string match tc_* $name] && ![string match tr_* $name] && ![string match tile_* $name]} {
    incr mouth_pins
  }
}
set tech [[ord::get_db] getTech]
set band_capacity 0.0
foreach layer $band_layers {
  set pitch [um [[$tech findLayer $layer] getPitch]]
  set band_capacity [expr {$band_capacity + $band_track_share / $pitch}]
}
set west_wires [expr {[dict size $partitions] * $mouth_pins}]
set west_band [expr {$west_wires / $band_capacity}]

# outline from the south row and the band heights
# the wires east of the notch corner depend on where the corner falls, so the outline is iterated until it settles
set m $core_margin
set strip_edge [snap_up [expr {$m + $strip_width}] $x_grid]
set row_width [expr {$strip_edge + 3 * $part_width + 2 * $partition_channel + $m}]
set width [snap_up $row_width [expr {2 * $x_grid}]]
for {set pass 0} {$pass < 10} {incr pass} {
  set notch_x [expr {$width / 2}]
  set row_edge [snap_down [expr {$width - $m - 3 * $part_width - 2 * $partition_channel}] $x_grid]
  set east_wires [llength $part_pins]
  foreach x $part_pins {
    if {$row_edge + $part_width + $partition_channel + $x > $notch_x} {
      incr east_wires
    }
  }
  set east_band [expr {$east_wires / $band_capacity}]
  set height [expr {max(2 * (2 * $m + $part_height + $east_band), 2 * $m + 2 * $part_height + $west_band)}]
  set height [snap_up [expr {max($height, $row_width / $aspect_ratio)}] $y_grid]
  set previous $width
  set width [snap_up [expr {$height * $aspect_ratio}] [expr {2 * $x_grid}]]
  if {$width == $previous} {
    break
  }
}
if {$width != $previous} {
  error "the outline does not settle: $previous and $width um"
}
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set row_edge [snap_down [expr {$width - $m - 3 * $part_width - 2 * $partition_channel}] $x_grid]

initialize_floorplan -site $site \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl

puts $report [format "outline %.3f x %.3f um (ratio %.3f), notch corner at %.3f %.3f" \
  $width $height [expr {$width / $height}] $notch_x $notch_y]
puts $report [format "west strip %.3f um, south row from %.3f um, partitions %.3f x %.3f um" \
  [expr {$strip_edge - $m}] $row_edge $part_width $part_height]
puts $report [format "band west mouth %.3f um for %d wires, east of the notch corner %.3f um for %d wires" \
  [expr {$height - 2 * $m - 2 * $part_height}] $west_wires [expr {$notch_y - 2 * $m - $part_height}] $east_wires]
puts $report [format "band needs %.3f um at the mouth and %.3f um east of the corner, at %.0f %% of M4 and M6 tracks" \
  $west_band $east_band [expr {100 * $band_track_share}]]

# partitions: three in a row on the south edge, u_part0 flipped in the northwest
set row_y $m
set places [dict create \
  u_part1 [list $row_edge $row_y] \
  u_part2 [list [expr {$row_edge + $part_width + $partition_channel}] $row_y] \
  u_part3 [list [expr {$row_edge + 2 * ($part_width + $partition_channel)}] $row_y] \
  u_part0 [list $strip_edge [expr {$height - $m - $part_height}]]]
dict for {name place} $places {
  set inst [dict get $partitions $name]
  set orientation [dict get $partition_orientation $name]
  place_macro -macro_name [$inst getName] -location $place -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "%s at %.3f %.3f to %.3f %.3f %s" $name [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] $orientation]
}

# staging macros in two columns against the notch's west edge, each with its pin channel on the left
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $regfile_master]]
set regfile_width [um [[[lindex $regfiles 0] getMaster] getWidth]]
set regfile_height [um [[[lindex $regfiles 0] getMaster] getHeight]]
set column_width [expr {$regfile_pin_channel + 2 * $regfile_halo + $regfile_width}]
set column_right [expr {$notch_x - $m}]
set i 0
foreach regfile $regfiles {
  set column [expr {1 - $i / 2}]
  set x [snap_down [expr {$column_right - $column * $column_width - $regfile_width}] $site_width]
  set y [expr {$height - $m - ($i % 2 + 1) * $regfile_height}]
  set y [expr {[snap_down [expr {$y - $m}] $macro_y_grid] + $m}]
  place_macro -macro_name [$regfile getName] -location [list $x $y] -orientation $regfile_orientation -exact
  $regfile setPlacementStatus FIRM
  soft_blockage [expr {$x - $regfile_halo - $regfile_pin_channel}] $y [expr {$x - $regfile_halo}] \
    [expr {$y + $regfile_height}]
  puts $report [format "%s at %.3f %.3f %s" [$regfile getName] $x $y $regfile_orientation]
  incr i
}
set tile_west [expr {$strip_edge + $part_width}]
if {$column_right - 2 * $column_width < $tile_west} {
  error "the staging macros do not fit between u_part0 and the notch"
}

# shader port west, interleaved by bit across the lanes, controls and clock mid-edge
proc lane_bits {from to} {
  set names {}
  for {set bit $from} {$bit < $to} {incr bit} {
    foreach port {sh_req_data sh_rsp_data} {
      for {set lane 0} {$lane < 4} {incr lane} {
        lappend names "$port\[[expr {128 * $lane + $bit}]\]"
      }
    }
  }
  return $names
}
set controls {}
foreach name [ordered_ports {sh_req_* sh_rsp_*} 0] {
  if {![string match *_data* $name]} {
    lappend controls $name
  }
}
set west_ports [concat [lane_bits 0 64] [lrange $controls 0 [expr {[llength $controls] / 2 - 1}]] \
  $west_middle [lrange $controls [expr {[llength $controls] / 2}] end] [lane_bits 64 128]]

# free tracks on each layer
set west_tracks {}
foreach layer $west_layers {
  set spans {}
  if {[info exists strap_[string tolower $layer]]} {
    set spans [strap_spans [set strap_[string tolower $layer]] $m [expr {$height - $m}] 0.06]
  }
  lassign [track_pattern $layer y] offset pitch
  dict set west_pitches $layer $pitch
  dict set west_tracks $layer [free_tracks [expr {$m + $pin_end_margin}] [expr {$height - $m - $pin_end_margin}] \
    $offset $pitch $spans]
}
# pins keep their order, each on the next free track of its layer, two tracks from its neighbour there
set low [expr {$m + $pin_end_margin}]
set step [expr {($height - 2 * ($m + $pin_end_margin)) / ([llength $west_ports] - 1)}]
set last 0.0
set last_on [dict create]
set i 0
foreach port $west_ports {
  set layer [lindex $west_layers [expr {$i % [llength $west_layers]}]]
  set target [expr {max($low + $i * $step, $last + 0.001)}]
  if {[dict exists $last_on $layer]} {
    set target [expr {max($target, [dict get $last_on $layer] + 2 * [dict get $west_pitches $layer] - 0.001)}]
  }
  set tracks [dict get $west_tracks $layer]
  set index [expr {[lsearch -sorted -real -bisect $tracks $target] + 1}]
  if {$index > 0 && [lindex $tracks [expr {$index - 1}]] == $target} {
    incr index -1
  }
  if {$index >= [llength $tracks]} {
    error "no free $layer track left on the west edge for $port"
  }
  set last [lindex $tracks $index]
  dict set last_on $layer $last
  place_pin -pin_name $port -layer $layer -location [list 0 $last] -force_to_die_boundary
  incr i
}
puts $report "[llength $west_ports] pins on the west edge, [join $west_layers { and }]"

# shader port order for the core team, south to north
set order [open $results/reports/shader_pins.txt w]
foreach port $west_ports {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  puts $order [format "%-20s %s %.3f" $port [[$shape getTechLayer] getName] [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
}
close $order

# L2, register interface and test pins south, west of the notch corner
# they sit on M7, so that the buses can cross u_part1 and u_part2 to the band
set south_ports [ordered_ports $south_order 0]
set spans [strap_spans $strap_m7 $m [expr {$width - $m}] 0.06]
lassign [track_pattern $south_layer x] offset pitch
set tracks [free_tracks [expr {$m + $pin_end_margin}] [expr {$notch_x - $pin_end_margin}] $offset $pitch $spans]
foreach port $south_ports x [spread $tracks [llength $south_ports]] {
  place_pin -pin_name $port -layer $south_layer -location [list $x 0] -force_to_die_boundary
}
set placed [concat $west_ports $south_ports]
foreach name [ordered_ports * 0] {
  if {$name ni $placed} {
    error "port $name has no edge"
  }
}
puts $report "[llength $south_ports] pins on the south edge, $south_layer, west of [format %.3f $notch_x] um"
close $report

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# cells that a grade keeps as its RTL instantiates them (keep_cells, patterns of instance
# names), so that repair neither sizes nor removes them
if {[info exists keep_cells]} {
  foreach pattern $keep_cells {
    foreach inst [get_cells -quiet $pattern] {
      set_dont_touch $inst
    }
  }
}

save_stage floorplan
