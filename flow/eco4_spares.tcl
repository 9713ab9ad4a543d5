source flow/common.tcl
source flow/spares_$level.tcl
set release [setting RELEASE build/pnr/pls_part]
read_db $release/final.odb
set ::clock_tree_built 1
if {$level eq "top"} {
  source flow/top_scenes.tcl
} else {
  read_sdc $constraints
  set_wire_values
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set site_step [[lindex [$block getRows] 0] getSpacing]
set pad $site_step

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# fill and decap out; what is left holds its sites
remove_fillers
global_route -start_incremental

# free intervals of each row, in dbu
set row_height 0
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set x0 [lindex $origin 0]
  set y [lindex $origin 1]
  set x1 [expr {$x0 + [$row getSiteCount] * [$row getSpacing]}]
  set row_height [[$row getSite] getHeight]
  dict lappend rows $y [list $x0 $x1 [$row getOrient]]
}
set taken {}
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [$master getName] [box_um $bbox]]
    continue
  }
  foreach pattern $spare_flop_masters {
    if {[string match $pattern [$master getName]]} {
      lappend flops [list [$inst getName] [expr {([um [$bbox xMin]] + [um [$bbox xMax]]) / 2}] \
        [expr {([um [$bbox yMin]] + [um [$bbox yMax]]) / 2}]]
      break
    }
  }
  for {set y [$bbox yMin]} {$y < [$bbox yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$bbox xMin] [$bbox xMax]]
  }
}
set row_base [lindex [lsort -integer [dict keys $rows]] 0]
set free {}
dict for {y segments} $rows {
  set used [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment x0 x1 orient
    set start $x0
    foreach interval $used {
      lassign $interval u0 u1
      if {$u1 <= $start || $u0 >= $x1} {
        continue
      }
      if {$u0 > $start} {
        dict lappend free $y [list $start $u0 $x0 $orient]
      }
      set start [expr {max($start, $u1)}]
    }
    if {$start < $x1} {
      dict lappend free $y [list $start $x1 $x0 $orient]
    }
  }
}

# cell area over row area in bins of one strap pitch, fill aside
set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
proc bin_of {x y} {
  list [expr {int(floor(($x - $::core_x0) / $::spare_bin))}] [expr {int(floor(($y - $::core_y0) / $::spare_bin))}]
}
set bin_cells {}
set bin_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set key [bin_of [expr {([um [$bbox xMin]] + [um [$bbox xMax]]) / 2}] [expr {([um [$bbox yMin]] + [um [$bbox yMax]]) / 2}]]
  dict incr bin_cells $key [expr {[$bbox xMax] - [$bbox xMin]}]
}
set bin_step [dbu $spare_bin]
dict for {y segments} $rows {
  foreach segment $segments {
    lassign $segment x0 x1
    lassign [bin_of [um $x0] [um $y]] first by
    lassign [bin_of [um [expr {$x1 - 1}]] [um $y]] last
    for {set bx $first} {$bx <= $last} {incr bx} {
      set b0 [expr {[dbu $core_x0] + $bx * $bin_step}]
      dict incr bin_rows [list $bx $by] [expr {min($x1, $b0 + $bin_step) - max($x0, $b0)}]
    }
  }
}
set dense {}
dict for {key width} $bin_rows {
  set used [expr {[dict exists $bin_cells $key] ? [dict get $bin_cells $key] : 0}]
  if {double($used) / $width > $spare_bin_limit} {
    dict set dense $key [expr {double($used) / $width}]
  }
}
puts "spares: [dict size $dense] of [dict size $bin_rows] bins above [expr {round($spare_bin_limit * 100)}]% of their sites"

# keep-outs: macros, partitions, the level's own boxes, edges with pins, blockages
set keepouts [spare_keepout_boxes $die]
foreach macro $macros {
  lassign $macro master box
  set margin $spare_macro_keepout
  if {[info exists partition_master] && $master eq $partition_master} {
    set margin $spare_partition_keepout
  }
  lappend keepouts [grow $box $margin]
}
lassign $die die_x0 die_y0 die_x1 die_y1
set band $spare_pin_edge_keepout
foreach edge $spare_pin_edges {
  switch $edge {
    north {lappend keepouts [list $die_x0 [expr {$die_y1 - $band}] $die_x1 $die_y1]}
    south {lappend keepouts [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $band}]]}
    west {lappend keepouts [list $die_x0 $die_y0 [expr {$die_x0 + $band}] $die_y1]}
    east {lappend keepouts [list [expr {$die_x1 - $band}] $die_y0 $die_x1 $die_y1]}
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_um [$blockage getBBox]]
}

# no free site in a keep-out or a dense bin
proc clip {intervals c0 c1} {
  set kept {}
  foreach interval $intervals {
    lassign $interval f0 f1 origin orient
    if {$f1 <= $c0 || $f0 >= $c1} {
      lappend kept $interval
      continue
    }
    if {$f0 < $c0} {
      lappend kept [list $f0 $c0 $origin $orient]
    }
    if {$f1 > $c1} {
      lappend kept [list $c1 $f1 $origin $orient]
    }
  }
  return $kept
}

set cuts $keepouts
dict for {key ratio} $dense {
  lassign $key bx by
  set x0 [expr {$core_x0 + $bx * $spare_bin}]
  set y0 [expr {$core_y0 + $by * $spare_bin}]
  lappend cuts [list $x0 $y0 [expr {$x0 + $spare_bin}] [expr {$y0 + $spare_bin}]]
}
foreach box $cuts {
  lassign $box x0 y0 x1 y1
  dict for {y intervals} $free {
    if {[um $y] < $y1 && [um [expr {$y + $row_height}]] > $y0} {
      dict set free $y [clip $intervals [dbu $x0] [dbu $x1]]
    }
  }
}

# a group's width in row, each cell with a site of padding on either side
set group_width 0
foreach {role master_name class} $spare_mix {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  dict set spare_master $role $master
  incr group_width [expr {[$master getWidth] + 2 * $pad}]
}

# rows whose middle lies within a distance of y, by their origin
proc rows_near {cy distance} {
  set found {}
  set first [expr {int(floor(([dbu [expr {$cy - $distance}]] - $::row_base) / double($::row_height))) - 1}]
  set last [expr {int(ceil(([dbu [expr {$cy + $distance}]] - $::row_base) / double($::row_height))) + 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$::row_base + $index * $::row_height}]
    if {[dict exists $::free $y] && abs([um [expr {$y + $::row_height / 2}]] - $cy) <= $distance} {
      lappend found $y
    }
  }
  return $found
}

# free row length in a window, each interval short of its padding
proc window_free {cx cy} {
  lassign $::spare_window wx wy
  set x0 [dbu [expr {$cx - $wx}]]
  set x1 [dbu [expr {$cx + $wx}]]
  set total 0
  foreach y [rows_near $cy $wy] {
    foreach interval [dict get $::free $y] {
      lassign $interval f0 f1
      set length [expr {min($f1, $x1) - max($f0, $x0) - 2 * $::pad}]
      if {$length > 0} {
        incr total $length
      }
    }
  }
  return $total
}

proc candidate_ok {cx cy} {
  expr {[window_free $cx $cy] >= $::spare_free_share * $::group_width}
}

# candidate centres on the grid
set candidates {}
lassign $spare_window wx wy
for {set cy [expr {$core_y0 + $wy}]} {$cy <= $core_y1 - $wy} {set cy [expr {$cy + $spare_grid}]} {
  for {set cx [expr {$core_x0 + $wx}]} {$cx <= $core_x1 - $wx} {set cx [expr {$cx + $spare_grid}]} {
    if {[candidate_ok $cx $cy]} {
      lappend candidates [list $cx $cy]
    }
  }
}
puts "spares: [llength $candidates] candidate centres, [llength $flops] flops"

# Greedy cover in rotated coordinates, where a Manhattan disc is a square: each round takes
# the candidate that reaches the most flops still unreached. Counts come from a prefix sum of
# the unreached flops on the candidate grid, and a flop counts only where its whole grid
# square lies inside the reach less the margin.
set margin 1.0
set reach_squares [expr {int(floor(($spare_reach - $margin) / $spare_grid)) - 1}]
set u_min [expr {$core_x0 + $core_y0 - $spare_reach}]
set v_min [expr {$core_x0 - $core_y1 - $spare_reach}]
set u_size [expr {int(ceil(($core_x1 + $core_y1 - $u_min + $spare_reach) / $spare_grid)) + 1}]
set v_size [expr {int(ceil(($core_x1 - $core_y0 - $v_min + $spare_reach) / $spare_grid)) + 1}]
proc rotated {x y} {
  list [expr {int(floor(($x + $y - $::u_min) / $::spare_grid))}] [expr {int(floor(($x - $y - $::v_min) / $::spare_grid))}]
}

proc cover {flop_names} {
  global flops candidates reach_squares u_size v_size
  set wanted {}
  foreach name $flop_names {
    dict set wanted $name 1
  }
  set open {}
  foreach flop $flops {
    lassign $flop name x y
    if {[dict exists $wanted $name]} {
      dict set open $name [rotated $x $y]
    }
  }
  set centres {}
  set candidate_cells [lmap candidate $candidates {rotated {*}$candidate}]
  while {[dict size $open] > 0} {
    set counts [lrepeat [expr {$u_size * $v_size}] 0]
    dict for {name cell} $open {
      lassign $cell iu iv
      set index [expr {$iu * $v_size + $iv}]
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    set prefix [lrepeat [expr {($u_size + 1) * ($v_size + 1)}] 0]
    set stride [expr {$v_size + 1}]
    for {set iu 0} {$iu < $u_size} {incr iu} {
      set row_sum 0
      for {set iv 0} {$iv < $v_size} {incr iv} {
        incr row_sum [lindex $counts [expr {$iu * $v_size + $iv}]]
        lset prefix [expr {($iu + 1) * $stride + $iv + 1}] \
          [expr {[lindex $prefix [expr {$iu * $stride + $iv + 1}]] + $row_sum}]
      }
    }
    set best -1
    set best_count 0
    set index 0
    foreach cell $candidate_cells {
      lassign $cell cu cv
      set u0 [expr {max(0, $cu - $reach_squares)}]
      set u1 [expr {min($u_size, $cu + $reach_squares + 1)}]
      set v0 [expr {max(0, $cv - $reach_squares)}]
      set v1 [expr {min($v_size, $cv + $reach_squares + 1)}]
      set count [expr {[lindex $prefix [expr {$u1 * $stride + $v1}]] - [lindex $prefix [expr {$u0 * $stride + $v1}]] \
        - [lindex $prefix [expr {$u1 * $stride + $v0}]] + [lindex $prefix [expr {$u0 * $stride + $v0}]]}]
      if {$count > $best_count} {
        set best $index
        set best_count $count
      }
      incr index
    }
    if {$best < 0} {
      error "spares: no candidate reaches flop [lindex [dict keys $open] 0]"
    }
    lassign [lindex $candidate_cells $best] cu cv
    dict for {name cell} $open {
      lassign $cell iu iv
      if {abs($iu - $cu) <= $reach_squares && abs($iv - $cv) <= $reach_squares} {
        dict unset open $name
      }
    }
    lappend centres [lindex $candidates $best]
  }
  return $centres
}

# A group's cells go, widest first, to the free place nearest its centre, a site clear of
# every neighbour; the rows keep their orientation.
proc place_group {group cx cy} {
  global spare_mix spare_master free pad row_height site_step block
  lassign $::spare_window wx wy
  set order {}
  foreach {role master_name class} $spare_mix {
    lappend order [list $role [[dict get $spare_master $role] getWidth]]
  }
  set placed {}
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    lassign $entry role width
    set best {}
    foreach y [rows_near $cy [expr {2 * $wy + [um $row_height]}]] {
      set dy [expr {abs([um [expr {$y + $row_height / 2}]] - $cy)}]
      set index 0
      foreach interval [dict get $free $y] {
        lassign $interval f0 f1 origin orient
        set lo [expr {$origin + int(ceil(double($f0 + $pad - $origin) / $site_step)) * $site_step}]
        set hi [expr {$origin + int(floor(double($f1 - $pad - $width - $origin) / $site_step)) * $site_step}]
        if {$lo <= $hi} {
          set aim [expr {[dbu $cx] - $width / 2}]
          set x [expr {$origin + int(round(double($aim - $origin) / $site_step)) * $site_step}]
          set x [expr {min(max($x, $lo), $hi)}]
          set cost [expr {abs([um [expr {$x + $width / 2}]] - $cx) + $dy}]
          if {$cost <= 2 * ($wx + $wy) && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $y $index $x $orient]
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "spares: group $group has no room for $role near $cx $cy"
    }
    lassign $best cost y index x orient
    lassign [lindex [dict get $free $y] $index] f0 f1 origin
    set intervals [lreplace [dict get $free $y] $index $index]
    if {$x > $f0} {
      lappend intervals [list $f0 $x $origin $orient]
    }
    if {$x + $width < $f1} {
      lappend intervals [list [expr {$x + $width}] $f1 $origin $orient]
    }
    dict set free $y [lsort -integer -index 0 $intervals]
    set name spare_${group}_$role
    set inst [odb::dbInst_create $block [dict get $spare_master $role] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }
  return $placed
}

# inputs of each class on their own tie cell
proc tie_group {group} {
  global spare_mix spare_tie_of block
  set nets {}
  foreach {class tie_role} $spare_tie_of {
    set net [odb::dbNet_create $block spare_${group}_low_$class]
    set tie [$block findInst spare_${group}_$tie_role]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set nets $class $net
  }
  foreach {role master_name class} $spare_mix {
    if {$class eq "none"} {
      continue
    }
    foreach iterm [[$block findInst spare_${group}_$role] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $nets $class]
      }
    }
  }
  foreach {role master_name class} $spare_mix {
    [$block findInst spare_${group}_$role] setDoNotTouch 1
  }
  dict for {class net} $nets {
    $net setDoNotTouch 1
  }
  return [lmap {class net} $nets {$net getName}]
}

# centre of a group's cells, and the flops beyond reach of every group
proc group_centre {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set bbox [$inst getBBox]
    set sx [expr {$sx + ([um [$bbox xMin]] + [um [$bbox xMax]]) / 2}]
    set sy [expr {$sy + ([um [$bbox yMin]] + [um [$bbox yMax]]) / 2}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

proc unreached {centres} {
  set names {}
  foreach flop $::flops {
    lassign $flop name x y
    set reached 0
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($x - $cx) + abs($y - $cy) <= $::spare_reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend names $name
    }
  }
  return $names
}

# cover, lay and tie; flops that a laid group's centre leaves out get another round
set groups {}
set ::eco_cells {}
set ::eco_nets {}
set open [lmap flop $flops {lindex $flop 0}]
for {set round 0} {[llength $open] > 0} {incr round} {
  if {$round == 3} {
    error "spares: [llength $open] flops unreached after three rounds, first [lindex $open 0]"
  }
  set centres [lsort -real -index 0 [cover $open]]
  set centres [lsort -real -index 1 $centres]
  foreach centre $centres {
    set group [format g%02d [expr {[llength $groups] + 1}]]
    set insts [place_group $group {*}$centre]
    lappend ::eco_cells {*}[lmap inst $insts {$inst getName}]
    lappend ::eco_nets {*}[tie_group $group]
    lappend groups [list $group {*}[group_centre $insts]]
  }
  set open [unreached [lmap group $groups {lrange $group 1 2}]]
  puts "spares: round $round laid [llength $centres] groups, [llength $open] flops left"
}

# the new cells are legal where they stand; the placer may only move them
set spare_names {}
foreach name $::eco_cells {
  dict set spare_names $name 1
}
set released_status {}
foreach inst [$block getInsts] {
  if {![dict exists $spare_names [$inst getName]]} {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set laid {}
foreach name $::eco_cells {
  dict set laid $name [[$block findInst $name] getLocation]
}
detailed_placement
set moved 0
foreach name $::eco_cells {
  if {[[$block findInst $name] getLocation] ne [dict get $laid $name]} {
    incr moved
  }
}
puts "spares: the placer moved $moved of [llength $::eco_cells] spare cells"
foreach inst [$block getInsts] {
  if {[dict exists $released_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $released_status [$inst getName]]
  }
}

global_route -end_incremental
detailed_route -output_drc $results/reports/spares_drt_violations.rpt -droute_end_iter $route_end_iteration

# fill, supplies and the final database
filler_placement $filler_masters
global_connect
check_placement -verbose
report_design_area > $results/reports/final_area.rpt
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
save_stage final

# the groups as laid, for the spare check and the records
set report [open $results/reports/spare_groups.tsv w]
puts $report "group\tcentre_x\tcentre_y\tflops_reached"
foreach group $groups {
  lassign $group name cx cy
  set count 0
  foreach flop $flops {
    lassign $flop flop_name x y
    if {abs($x - $cx) + abs($y - $cy) <= $spare_reach} {
      incr count
    }
  }
  puts $report [format "%s\t%.3f\t%.3f\t%d" $name $cx $cy $count]
}
close $report
set report [open $results/reports/spare_cells.tsv w]
foreach name $::eco_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
}
close $report
set report [open $results/reports/spare_nets.txt w]
puts $report [join [lsort $::eco_nets] \n]
close $report
puts "spares: [llength $groups] groups, [llength $::eco_cells] cells, [llength $::eco_nets] tie nets"

# the level's chains as they now run, from each scan input through buffers and inverters to
# the next scan input, for the scan shift check
proc scan_next {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {$depth < 8 && [regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      lappend found {*}[scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set chains [expr {[info exists scan_chains] ? $scan_chains : {0 1}}]
set report [open $results/reports/scan_chains.txt w]
foreach index $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set count 0
  while 1 {
    set found [scan_next $net 0]
    if {[llength $found] != 1} {
      error "spares: after $count flops chain $index reaches [llength $found] scan inputs"
    }
    set found [lindex $found 0]
    if {[string match scan_out* $found]} {
      break
    }
    incr count
    set net [[$found findITerm QN] getNet]
  }
  puts $report "chain $index: $count flops"
}
close $report

# timing on the extracted wires
extract_for_timing $results/final.spef
if {$level eq "top"} {
  report_scenes $results/reports/final_scenes.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_scenes.rpt
} else {
  report_corners $results/reports/final_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_timing.rpt
}
