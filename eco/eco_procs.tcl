# Procedures that the gate-level ECO scripts share. A script sets ::eco_prefix (eco1, eco2)
# and ::eco_base (the release whose netlist it changes) before it sources this file. New
# cells are left at the mean place of the pins they join; ::eco_cells lists them and
# ::eco_nets the base nets whose pins changed.

set block [ord::get_db_block]
set ::eco_cells {}
set ::eco_nets {}
set ::eco_placed {}
set ::eco_removed {}

# new nets are named PREFIX_net_*, apart from the cells, since a netlist may not give a net
# and a cell one name
proc eco_net {name} {
  set prefix ${::eco_prefix}_
  set length [string length $prefix]
  set new [expr {[string range $name 0 [expr {$length - 1}]] eq $prefix}]
  if {$new} {
    set name ${prefix}net_[string range $name $length end]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {!$new} {
      error "$::eco_prefix: no $::eco_base net $name"
    }
    set net [odb::dbNet_create $::block $name]
  } elseif {!$new && $name ni $::eco_nets} {
    lappend ::eco_nets $name
  }
  return $net
}

proc eco_cell {name master pins} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "$::eco_prefix: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend ::eco_cells $name
  return $inst
}

# a base pin leaves its net for another
proc eco_move {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$::eco_prefix: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] ni $::eco_nets} {
    lappend ::eco_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect [eco_net $net]
}

proc eco_d_net {inst_name} {
  [[[$::block findInst $inst_name] findITerm D] getNet] getName
}

proc eco_qn_net {inst_name} {
  [[[$::block findInst $inst_name] findITerm QN] getNet] getName
}

# first places: each new cell at the mean of the placed cells on its nets, clock and
# scan-enable trees left out, repeated so that cells joined only to new cells follow; the
# cells in ::eco_placed keep the place that the script gave them
proc eco_mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getName] eq [$inst getName] || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

proc eco_place_cells {} {
  for {set round 0} {$round < 4} {incr round} {
    foreach name $::eco_cells {
      if {$name ni $::eco_placed} {
        eco_mean_place [$::block findInst $name]
      }
    }
  }
  foreach name $::eco_cells {
    if {![[$::block findInst $name] isPlaced]} {
      error "$::eco_prefix: $name has no placed neighbour"
    }
  }
  puts "$::eco_prefix: [llength $::eco_cells] cells added, [llength $::eco_nets] $::eco_base nets changed"
}

# a cell that the change leaves without a load is removed with its output net; the nets on
# its inputs count as changed
proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$::eco_prefix: no instance $inst_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        error "$::eco_prefix: $inst_name still drives [$net getName]"
      }
      set output $net
    } elseif {[$net getName] ni $::eco_nets} {
      lappend ::eco_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  set ::eco_nets [lsearch -all -inline -not -exact $::eco_nets [$output getName]]
  odb::dbNet_destroy $output
  lappend ::eco_removed $inst_name
}
