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
  # a grade may name a buffer of its own for a pin (port_buffer_by_port), given even where
  # the pin meets no logic gate
  set cell $port_buffer
  if {[info exists port_buffer_by_port] && [dict exists $port_buffer_by_port [$bterm getName]]} {
    set cell [dict get $port_buffer_by_port [$bterm getName]]
    set logic 1
  }
  if {$logic} {
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {$x == [$die xMin] ? $x + [dbu 1.0] : $x}]
    set y [expr {$y == [$die yMin] ? $y + [dbu 1.0] : $y}]
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer -net_name port_net \
      -location [list [um $x] [um $y]]
    incr port_buffers
  }

  # setup repair takes out buffers that it finds in its way, those at the pins too
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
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

# The tree builder takes a partition's longest clock tree path for its insertion delay, so
# its registers come before the top's by the gap to their mean latency, which the view
# brings. A buffer in front of each partition's clock pin takes up that gap, in the size
# whose delay comes nearest.
set latency_file [open $partition_views/${partition_master}_$corner.latency]
set partition_latency [string trim [read $latency_file]]
close $latency_file
set top_mean [mean_arrival clk]
foreach partition [instances_of $partition_master] {
  set name [$partition getName]
  set gap [expr {$top_mean - $partition_latency - [get_property [get_pins $name/clk] arrival_max_rise]}]
  if {$gap < 5} {
    puts [format "%s: registers %.1f ps after the top's, no buffer" $name [expr {-$gap}]]
    continue
  }
  lassign [[$partition findITerm clk] getAvgXY] found x y
  insert_buffer -load_pins [get_pins $name/clk] -buffer_cell [lindex $clock_buffers 0] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock -location [list [um $x] [um $y]]
  set buffer [driver_of [[$partition findITerm clk] getNet]]
  set best ""
  foreach size $clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set left [expr {$top_mean - $partition_latency - [get_property [get_pins $name/clk] arrival_max_rise]}]
    if {$best eq "" || abs($left) < abs([lindex $best 1])} {
      set best [list $size $left]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  puts [format "%s: registers %.1f ps before the top's, %s in front of the clock pin leaves %.1f ps" \
    $name $gap [lindex $best 0] [lindex $best 1]]
}
estimate_parasitics -placement

# the divider flop is clocked through a buffer of its own, since a net high in the tree has
# the slowest edges of the tree
set divider [$block findInst [get_full_name [lindex [get_cells u_clock_div.divided*] 0]]]
set divider_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set divider_buffer [odb::dbInst_create $block $divider_master divider_clock_buffer]
$divider_buffer setLocation [lindex [$divider getLocation] 0] [lindex [$divider getLocation] 1]
$divider_buffer setPlacementStatus PLACED
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
set tree_net [[$divider findITerm CLK] getNet]
[$divider findITerm CLK] disconnect
[$divider findITerm CLK] connect $divider_net
[$divider_buffer findITerm Y] connect $divider_net
[$divider_buffer findITerm A] connect $tree_net

# The cells from the divider flop to the select gate take the tree's threshold voltage, so
# that clk_lite follows clk from corner to corner; in the kit's other flavors the divider's
# path sped up from SS to FF by 30 ps more than the tree.
set clock_path_cells [list $divider]
set net [[$divider findITerm QN] getNet]
while {$net ne "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match scan_divider* [$inst getName]] ||
        ![regexp {^(INV|BUF|AO22)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend clock_path_cells $inst
    if {[$inst getName] ne "u_clock_div.u_bypass_select"} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
foreach inst $clock_path_cells {
  set master [[$inst getMaster] getName]
  regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} $master {} kind
  set size [expr {[string match SDF* $master] ? "x2" : [string match INV* $master] ? "x3" : "x2"}]
  $inst swapMaster [[ord::get_db] findMaster ${kind}${size}_ASAP7_75t_L]
  set_dont_touch [get_cells [$inst getName]]
  puts "divider's clock path: [$inst getName] $master to [[$inst getMaster] getName]"
}

estimate_parasitics -placement
set divider_clock [get_pins divider_clock_buffer/A]
set divider_pin [$divider_buffer findITerm A]
# ungated nets of the tree, nearest the target arrival at their driver first
proc tree_nets_near {target count} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated $net] || [$net getName] eq "divider_clock"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lappend found [list [expr {abs([get_property [get_pins [$driver getName]/Y] arrival_max_rise] - $target)}] $net]
  }
  lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}
}

# mean arrival of a clock's rising edge in one scene, midway between early and late, from
# every eighth of its registers
proc scene_mean_arrival {scene clock} {
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[incr index] % 8 || ![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]} {
      continue
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no rising arrival of $clock at [get_full_name $pin] in $scene: $text"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock has an arrival in $scene"
  }
  expr {$total / $count}
}

# The divider's path and the tree do not scale alike from corner to corner, so clk_lite is
# aimed at the least of its gaps to clk at the slow and the fast corner.
proc lite_late {} {
  set slow [expr {[scene_mean_arrival func_$::corner clk_lite] - [scene_mean_arrival func_$::corner clk]}]
  set fast [expr {[scene_mean_arrival func_$::fast_corner clk_lite] - [scene_mean_arrival func_$::fast_corner clk]}]
  puts [format "  clk_lite after clk: %.1f ps slow, %.1f ps fast" $slow $fast]
  expr {abs($slow) > abs($fast) ? $slow : $fast}
}

# The divider flop moves up the tree until clk_lite's registers are clocked with clk's,
# because its clock to output, the select gate and clk_lite's own tree come on top of its
# place in the tree. The wire to another net adds its own delay, so the nets nearest the
# wanted arrival are each tried, the choice is made again from the best, and the best net
# tried is kept.
set tried [dict create [[$divider_pin getNet] getName] [list [expr {abs([lite_late])}] [$divider_pin getNet]]]
for {set pass 0} {$pass < 3} {incr pass} {
  set best [lindex [lsort -real -index 0 [dict values $tried]] 0]
  if {[lindex $best 0] < 5} {
    break
  }
  $divider_pin disconnect
  $divider_pin connect [lindex $best 1]
  estimate_parasitics -placement
  set late [lite_late]
  set target [expr {[get_property $divider_clock arrival_max_rise] - $late}]
  puts [format "clk_lite %.1f ps after clk, divider clock wanted at %.1f ps" $late $target]
  foreach net [tree_nets_near $target 6] {
    if {[dict exists $tried [$net getName]]} {
      continue
    }
    $divider_pin disconnect
    $divider_pin connect $net
    estimate_parasitics -placement
    dict set tried [$net getName] [list [expr {abs([lite_late])}] $net]
  }
}
set best [lindex [lsort -real -index 0 [dict values $tried]] 0 1]
$divider_pin disconnect
$divider_pin connect $best
estimate_parasitics -placement
puts [format "clk_lite now %.1f ps after clk, from %s" [lite_late] [$best getName]]

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# port budgets follow the tree from here on
read_modes
set_wire_values
estimate_parasitics -placement
report_clock_latency > $results/reports/cts_latency.rpt
report_clock_skew >> $results/reports/cts_latency.rpt
report_placed_timing $results/reports/cts_before_repair.rpt

# hold waits for the global routes, so that it is repaired once on wires that routing keeps
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
save_stage cts

estimate_parasitics -placement
report_scenes $results/reports/cts_scenes.rpt
report_placed_timing $results/reports/cts_timing.rpt
report_design_area > $results/reports/cts_area.rpt
