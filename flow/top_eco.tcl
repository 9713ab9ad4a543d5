source flow/common.tcl
set eco [setting ECO eco1]
set release [setting RELEASE build/pnr/pls_top]
read_db $release/final.odb
set ::clock_tree_built 1
source flow/top_scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $release/final.spef

# the change on the base netlist, new cells at the mean place of their pins
remove_fillers
global_route -start_incremental
source eco/${eco}_netlist.tcl

# only the new cells move into legal sites
set block [ord::get_db_block]
set released_status {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $::eco_cells} {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $released_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $released_status [$inst getName]]
  }
}

# wires of the base nets whose pins changed are routed again, with the new nets
foreach name $::eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

# ends that the change reaches: the D and SI pins and the output ports on the changed base
# nets and on the new cells' outputs, and where ECO_FANOUT_ENDS is set every timing end in
# the new cells' fan-out
set ::eco_ends {}
set end_nets $::eco_nets
foreach name $::eco_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend end_nets [[$iterm getNet] getName]
    }
  }
}
foreach net_name [lsort -unique $end_nets] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D SI}} {
      lappend ::eco_ends [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [[$block findNet $net_name] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ::eco_ends [$bterm getName]
    }
  }
}

# register inputs, block inputs and output ports that a net reaches through logic
proc fanout_ends {net seen_name} {
  upvar $seen_name seen
  set found {}
  if {[dict exists $seen [$net getName]]} {
    return $found
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] || [$master isBlock]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[fanout_ends [$output getNet] seen]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

if {[setting ECO_FANOUT_ENDS 0]} {
  set seen {}
  foreach name $::eco_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ::eco_ends {*}[fanout_ends [$iterm getNet] seen]
      }
    }
  }
}
set ::eco_ends [lsort -unique $::eco_ends]

# an end is an instance pin, or an output port by its name alone
proc end_object {end} {
  if {[string first / $end] < 0} {
    return [get_ports $end]
  }
  return [get_pins $end]
}

proc end_slack {pin check} {
  set worst 1e9
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -to [end_object $pin] -path_delay $check -scene [$scene name]] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc report_ends {file} {
  set report [open $file w]
  puts $report "end\tsetup_ps\thold_ps"
  foreach pin $::eco_ends {
    puts $report [format "%s\t%.1f\t%.1f" $pin [end_slack $pin max] [end_slack $pin min]]
  }
  close $report
}

# hold on the changed ends: a delay cell in front of each instance pin under the margin,
# placed beside it and legalized with the base cells locked
proc pad_hold {margin round} {
  set padded 0
  foreach pin $::eco_ends {
    if {[string first / $pin] < 0 || [end_slack $pin min] >= $margin} {
      continue
    }
    lassign [[[ord::get_db_block] findInst [file dirname $pin]] getLocation] x y
    set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
      -location [list [um $x] [um $y]] -buffer_name ${::eco}_hold$round -net_name ${::eco}_net_hold$round]
    lappend ::eco_cells [get_full_name $cell]
    incr padded
  }
  return $padded
}

report_ends $results/reports/${eco}_ends_groute.tsv
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  set padded [pad_hold $hold_margin $round]
  puts "$eco: hold round $round padded $padded ends"
  if {$padded == 0} {
    global_route -end_incremental
    break
  }
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $::eco_cells} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $released_status [$inst getName]]
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_ends $results/reports/${eco}_ends_padded.tsv

detailed_route -output_drc $results/reports/${eco}_drt_violations.rpt -droute_end_iter $route_end_iteration

# setup on the changed ends, on extracted wires: the data cells of each end's worst path
# that are not yet SLVT take their SLVT twin, which has the same footprint and pins, so no
# wire changes
extract_for_timing $results/reports/${eco}_routed.spef
report_ends $results/reports/${eco}_ends_routed.tsv
set setup_target 30
set swapped {}
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach pin $::eco_ends {
    if {[end_slack $pin max] >= $setup_target} {
      continue
    }
    set worst {}
    foreach scene [sta::scenes] {
      set path [lindex [find_timing_paths -to [end_object $pin] -path_delay max -scene [$scene name]] 0]
      if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
        set worst $path
      }
    }
    foreach point [get_property $worst points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set cell [$block findInst [get_full_name $inst]]
      if {$cell eq "NULL"} {
        continue
      }
      set master [[$cell getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL" || [$cell isDoNotTouch] || [regexp {^(clk|hold)} [$cell getName]] || [regexp {^(HB|ICG)} $master]} {
        continue
      }
      $cell swapMaster $twin
      lappend swapped [list [$cell getName] $master ${base}_ASAP7_75t_SL]
      incr changed
    }
  }
  puts "$eco: setup round $round swapped $changed cells"
  if {$changed == 0} {
    break
  }
}
set swaps_file [open $results/reports/${eco}_swapped.txt w]
foreach entry $swapped {
  puts $swaps_file [join $entry \t]
}
close $swaps_file

# fill, supplies and the final database
filler_placement $filler_masters
global_connect
check_placement -verbose
report_design_area > $results/reports/final_area.rpt
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
save_stage final

set cells_file [open $results/reports/${eco}_cells.txt w]
foreach name [lsort $::eco_cells] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $cells_file [format "%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] [um $x] [um $y]]
}
close $cells_file
set nets_file [open $results/reports/${eco}_nets.txt w]
puts $nets_file [join [lsort $::eco_nets] \n]
close $nets_file

# scan inputs and ports that a net reaches through buffers and inverters
proc scan_reach {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {$depth < 8 && [regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      lappend found {*}[scan_reach [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# the top's chains as they now run, from each scan_in to its scan_out
proc chain_flops {bterm} {
  set net [$bterm getNet]
  set count 0
  while 1 {
    set found [scan_reach $net 0]
    if {[llength $found] != 1} {
      error "$::eco: after $count flops the chain from [$bterm getName] reaches [llength $found] scan inputs"
    }
    set found [lindex $found 0]
    if {[string match scan_out* $found]} {
      return $count
    }
    incr count
    set net [[$found findITerm QN] getNet]
  }
}

set chains_file [open $results/reports/scan_chains.txt w]
foreach index {8 9 10 11} {
  puts $chains_file "chain $index: [chain_flops [$block findBTerm "scan_in\[$index\]"]] flops"
}
close $chains_file

extract_for_timing $results/final.spef
report_ends $results/reports/${eco}_ends_final.tsv
report_scenes $results/reports/final_scenes.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_scenes.rpt
