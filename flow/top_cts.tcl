source flow/common.tcl
read_db $results/place_detail.odb
source flow/top_scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/top_scan.tcl
source flow/scan_stitch.tcl

# an input that meets logic gates straight from its pin gets a buffer just inside it;
# registers and buffers at a pin need none, and clock ports get their tree
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set die [$block getDieArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {$x == [$die xMin] ? $x + [dbu 1.0] : $x}]
    set y [expr {$y == [$die yMin] ? $y + [dbu 1.0] : $y}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net \
      -location [list [um $x] [um $y]]
    incr port_buffers
  }
}
puts "port buffers: $port_buffers"

# the divider's output is the root of clk_lite, where hold repair adds nothing, so the chain
# leaves it through a buffer of its own
set divider_flop [lindex [get_cells u_clock_div.divided*] 0]
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $divider_flop -filter "name == QN"]]] {
  if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "SI"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name scan_divider -net_name scan_divider
  }
}

# the staging macros leave the tree builder, which would put them on a macro tree of their own
set macro_clock_pins {}
foreach macro [instances_of $regfile_master] {
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {rclk wclk}} {
      set iterm [$macro findITerm [$mterm getName]]
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

estimate_parasitics -placement
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[clock_tree_limits]

# each staging macro gets a buffer of the largest size beside its clock pins, driven from the
# parent of the nearest leaf that reaches clk through buffers alone, so that it is clocked with its
# registers and never behind a clock gate
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated {net} {
  while {[$net getName] ne "clk"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set block [ord::get_db_block]
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_drivers [$net getName]] && [ungated $net]} {
    dict set leaf_drivers [$net getName] [driver_of $net]
  }
}

proc nearest_leaf {x y} {
  set best ""
  set best_distance 1e30
  dict for {name driver} $::leaf_drivers {
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  return $best
}

foreach macro [instances_of $regfile_master] {
  set pins [lmap pin $macro_clock_pins {expr {[$pin getInst] eq $macro ? $pin : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set leaf [nearest_leaf $x $y]
  set name [$macro getName]_clock
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation [expr {$x - [dbu $regfile_halo] - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts "$name: beside [$leaf getName], from [[[$leaf findITerm A] getNet] getName]"
}

set ::clock_tree_built 1
read_modes
set_wire_values
estimate_parasitics -placement

# the divider flop moves up the tree until clk_lite's registers are clocked with clk's,
# because its clock to output, the select gate and clk_lite's own tree come on top of its
# place in the tree
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}

set divider [lindex [get_cells u_clock_div.divided*] 0]
set divider_clock [get_pins -of_objects $divider -filter "name == CLK"]
set divider_pin [[$block findInst [get_full_name $divider]] findITerm CLK]
proc tree_net_at {target} {
  set best ""
  set best_gap 1e30
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set gap [expr {abs([get_property [get_pins [$driver getName]/Y] arrival_max_rise] - $target)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $net
    }
  }
  return $best
}

# the wire to a net higher up adds its own delay, so the choice is made again on the result,
# and the best net tried is kept
set tried {}
for {set pass 0} {$pass < 4} {incr pass} {
  set late [expr {[mean_arrival clk_lite] - [mean_arrival clk]}]
  dict set tried [[$divider_pin getNet] getName] [list [expr {abs($late)}] [$divider_pin getNet]]
  set target [expr {[get_property $divider_clock arrival_max_rise] - $late}]
  set net [tree_net_at $target]
  if {abs($late) < 20 || [dict exists $tried [$net getName]]} {
    break
  }
  puts [format "clk_lite %.1f ps after clk, divider clock wanted at %.1f ps, from %s" $late $target [$net getName]]
  $divider_pin disconnect
  $divider_pin connect $net
  estimate_parasitics -placement
}
set late [expr {[mean_arrival clk_lite] - [mean_arrival clk]}]
dict set tried [[$divider_pin getNet] getName] [list [expr {abs($late)}] [$divider_pin getNet]]
set best [lindex [lsort -real -index 0 [dict values $tried]] 0 1]
$divider_pin disconnect
$divider_pin connect $best
estimate_parasitics -placement
puts [format "clk_lite now %.1f ps after clk" [expr {[mean_arrival clk_lite] - [mean_arrival clk]}]]

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# port budgets follow the tree from here on
read_modes
set_wire_values
estimate_parasitics -placement
report_clock_latency > $results/reports/cts_latency.rpt
report_clock_skew >> $results/reports/cts_latency.rpt
report_placed_timing $results/reports/cts_before_repair.rpt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
save_stage cts

estimate_parasitics -placement
report_scenes $results/reports/cts_scenes.rpt
report_placed_timing $results/reports/cts_timing.rpt
report_design_area > $results/reports/cts_area.rpt
