source flow/common.tcl
source flow/steps.tcl
load_stage place_detail
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scan_stitch.tcl

# an input that meets logic gates straight from its pin gets a buffer there; registers and
# buffers at a pin need none, and clock ports get their tree
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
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
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net \
      -location [list [um $x] [um [expr {$y - [dbu 1.0]}]]]
    incr port_buffers
  }
}
puts "port buffers: $port_buffers"
detailed_placement

# the banks leave the tree while it is built, so that it is balanced on the registers alone
set clock_net [[$block findBTerm clk] getNet]
set banks [instances_of $sram_master]
foreach bank $banks {
  [$bank findITerm clk] disconnect
}

set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[clock_tree_limits]

# leaf nets of the ungated tree: reached from the port through buffers, driving registers
proc ungated_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaves {*}[ungated_leaves [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^SDF} $master]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# each bank gets a buffer of its own next to its clock pin, fed from the net that feeds the
# nearest leaf buffer, so that it is clocked with the registers around it and no leaf carries
# a long wire to it
set leaves [ungated_leaves $clock_net]
foreach bank $banks {
  set pin [[$bank findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    lassign [[driver_of $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    error "no leaf of the clock tree for [$bank getName]"
  }
  set leaf_driver [driver_of [lindex $best 1]]
  set feed [[$leaf_driver findITerm A] getNet]
  regexp {u_bank([0-9]+)} [$bank getName] -> index
  set name clkbuf_bank_$index
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  set bank_clock [odb::dbNet_create $block ${name}_clk]
  $bank_clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $bank_clock
  [$bank findITerm clk] connect $bank_clock
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] - [dbu $sram_halo]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "bank clock: %s from %s, beside %s" [$bank getName] [$feed getName] [$leaf_driver getName]]
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_wire_values
report_clock_skew -digits 1 > $results/reports/cts_skew.rpt
report_clock_latency -digits 1 >> $results/reports/cts_skew.rpt

# scan_en left free, so that the shift paths from each QN to the next SI get hold repair too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set options {}
# a grade's own setup margin for repair, where it sets one
if {[info exists setup_margin]} {
  lappend options -setup_margin $setup_margin
}
if {$setup_repair_keeps_logic} {
  lappend options -skip_pin_swap
}
repair_timing -setup {*}$options
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup {*}$options

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

report_placed_timing $results/reports/cts_timing.rpt
report_corners $results/reports/cts_corners.rpt
report_design_area > $results/reports/cts_area.rpt
save_stage cts
