# ECO 7 netlist change on the routed 1.6 and 2.1 tops: the register file's reset also follows
# axil_rst_n synchronized on clk (specification, section "ECO 7: register file reset at
# power-up"). Every object is found by query, since the two grades' netlists name their gates
# apart. Flops have only QN, so the second stage of each synchronizer drives the active-high
# reset.

set ::eco_prefix eco7
set ::eco_base [setting ECO_BASE 1.6]
source eco/eco_procs.tcl

set stage1 [$block findInst {u_lite_reset.stage1$_DFF_P_}]
set stage2 [$block findInst {u_lite_reset.stage2$_DFF_P_}]
set reset_net [[$stage2 findITerm QN] getNet]
set pin_net [[[$stage1 findITerm D] getNet] getName]
set scan_enable [[[$stage2 findITerm SE] getNet] getName]

# buffers and inverters carry the reset tree, every other cell is a load
proc tree_cell {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc inverts {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ends of a load's fan-out through logic: output ports, and flops by name
proc load_ends {inst seen_name} {
  upvar $seen_name seen
  set net [output_net $inst]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    return {}
  }
  dict set seen [$net getName] 1
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found port:[$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set other [$iterm getInst]
    if {[string match SDF* [[$other getMaster] getName]] || [[$other getMaster] isBlock]} {
      lappend found flop:[$other getName]
    } else {
      lappend found {*}[load_ends $other seen]
    }
  }
  return $found
}

# the loads of the reset tree with the polarity of the net they sit on, 0 where it is the
# synchronizer's QN
proc tree_loads {net polarity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      lappend found {*}[tree_loads [output_net $inst] [expr {$polarity ^ [inverts $inst]}]]
    } else {
      lappend found [list $iterm $polarity]
    }
  }
  return $found
}

# loads whose fan-out reaches a port gate the register link's outputs and keep the plain
# synchronizer; every other load is the register file's reset
proc reaches_port {inst} {
  set seen {}
  set ends [load_ends $inst seen]
  set ports [lsearch -all -inline $ends port:*]
  set flops [lsearch -all -inline $ends flop:*]
  set outside [lsearch -all -inline -not $flops {flop:u_regs.*}]
  if {[llength $outside] > 0} {
    error "eco7: [$inst getName] reaches flops outside the register file: [lrange $outside 0 4]"
  }
  if {[llength $ports] > 0 && [llength $flops] > 0} {
    error "eco7: [$inst getName] reaches both ports and register file flops"
  }
  return [expr {[llength $ports] > 0}]
}

# the early reset: at the 1.12 GHz grade the pin itself; otherwise a synchronizer on a clk leaf
# beside the register reset, on the scan chain behind it
if {[setting EARLY_RESET sync] eq "pin"} {
  eco_cell eco7_pin_reset INVx1_ASAP7_75t_R [list A $pin_net Y eco7_early2_n]
} else {
  set chain_next {}
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set chain_next [list [[$iterm getInst] getName] SI]
    }
  }
  if {$chain_next eq ""} {
    error "eco7: no chain flop behind u_lite_reset.stage2"
  }

  lassign [$stage2 getLocation] stage2_x stage2_y
  set leaf {}
  set leaf_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $stage2_x) + abs($y - $stage2_y)}]
    if {$distance < $leaf_distance} {
      set leaf [$clock getName]
      set leaf_distance $distance
    }
  }
  puts "eco7: clk leaf $leaf, [format %.3f [expr {$leaf_distance / 1000.0}]] um from the register reset"

  set early1 [eco_cell {u_lite_early_reset.stage1$_DFF_P_} SDFHx1_ASAP7_75t_R \
    [list CLK $leaf D $pin_net SE $scan_enable SI [$reset_net getName] QN eco7_early1_n]]
  eco_cell eco7_early_invert INVx1_ASAP7_75t_R {A eco7_early1_n Y eco7_early1}
  set early2 [eco_cell {u_lite_early_reset.stage2$_DFF_P_} SDFHx1_ASAP7_75t_R \
    [list CLK $leaf D eco7_early1 SE $scan_enable SI eco7_early1_n QN eco7_early2_n]]
  eco_move {*}$chain_next eco7_early2_n
}

# the register file's reset is active high on the new gate; loads deep in the tree that gate a
# port go back to the plain synchronizer in their own polarity
set moved 0
set kept {}
foreach iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] in {{u_lite_early_reset.stage1$_DFF_P_}}} {
    continue
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI"} {
    continue
  }
  if {[tree_cell $inst]} {
    foreach load [tree_loads [output_net $inst] [inverts $inst]] {
      lassign $load load_iterm polarity
      set load_inst [$load_iterm getInst]
      if {[reaches_port $load_inst]} {
        lappend kept [list [$load_inst getName] [[$load_iterm getMTerm] getName] $polarity]
      }
    }
    eco_move [$inst getName] $pin eco7_regs_reset
    incr moved
  } elseif {![reaches_port $inst]} {
    eco_move [$inst getName] $pin eco7_regs_reset
    incr moved
  }
}
eco_cell eco7_regs_reset_gate OR2x2_ASAP7_75t_R [list A [$reset_net getName] B eco7_early2_n Y eco7_regs_reset]

foreach entry $kept {
  lassign $entry name pin polarity
  if {$polarity} {
    if {[$block findInst eco7_link_reset] eq "NULL"} {
      eco_cell eco7_link_reset INVx2_ASAP7_75t_R [list A [$reset_net getName] Y eco7_link_reset]
    }
    eco_move $name $pin eco7_link_reset
  } else {
    eco_move $name $pin [$reset_net getName]
  }
}
puts "eco7: $moved loads of the register reset moved, [llength $kept] port loads kept on the synchronizer: $kept"

eco_place_cells
