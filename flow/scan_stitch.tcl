set block [ord::get_db_block]
set scan_strip_pitch [setting SCAN_STRIP_PITCH 10.0]

proc scan_flop? {inst} {
  regexp {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# true where D comes straight from an input port, through buffers or inverters at most,
# as at a synchronizer's first stage
proc fed_by_port? {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# scan ports, one chain each; a level whose other scan ports belong to its blocks lists its
# own chains in scan_chains
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    if {[info exists scan_chains] && $index ni $scan_chains} {
      continue
    }
    lappend scan_inputs [list $index $bterm [$block findBTerm "scan_out\[$index\]"]]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
set chain_count [llength $scan_inputs]
if {$chain_count == 0} {
  error "scan stitch: no scan_in ports"
}

# edge of the scan pins sets the axes: slices run along it, strips snake away from it and back
set die [$block getDieArea]
set pin_box [[lindex $scan_inputs 0 1] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set edge_gaps [list \
  north [expr {[um [$die yMax]] - $pin_y}] south [expr {$pin_y - [um [$die yMin]]}] \
  east [expr {[um [$die xMax]] - $pin_x}] west [expr {$pin_x - [um [$die xMin]]}]]
set pin_edge [lindex [lsort -real -stride 2 -index 1 $edge_gaps] 0]
if {$pin_edge in {north south}} {
  set along 0
} else {
  set along 1
}
set depth [expr {1 - $along}]
set away [expr {$pin_edge in {north east} ? -1 : 1}]

# The clock source of a flop is its clock gate, or the clock net where none gates it. A shift
# hop between two sources crosses branches of the tree that split near its root, where skew
# and the derates' pessimism cost hold buffers, so the order keeps each source's flops
# together within a tile and crosses sources once a tile.
set scan_tile [setting SCAN_TILE 40.0]

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "NULL" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# tiles follow a serpentine along the pin edge, away from it in one column and back in the
# next; within a tile each source's flops follow a serpentine of strips
set pieces {}
foreach inst [$block getInsts] {
  if {![scan_flop? $inst]} {
    continue
  }
  set place [center $inst]
  set along_place [lindex $place $along]
  set depth_place [dict get [list \
    south [expr {[lindex $place 1] - [um [$die yMin]]}] north [expr {[um [$die yMax]] - [lindex $place 1]}] \
    west [expr {[lindex $place 0] - [um [$die xMin]]}] east [expr {[um [$die xMax]] - [lindex $place 0]}]] $pin_edge]
  set column [expr {int(floor($along_place / $scan_tile))}]
  set row [expr {int(floor($depth_place / $scan_tile))}]
  dict lappend pieces [list $column $row [clock_source $inst]] [list $inst $along_place $depth_place]
}

proc serpentine {keys} {
  lsort -command {apply {{left right} {
    lassign $left column_left row_left source_left
    lassign $right column_right row_right source_right
    if {$column_left != $column_right} {
      return [expr {$column_left < $column_right ? -1 : 1}]
    }
    if {$row_left != $row_right} {
      set sign [expr {$column_left % 2 == 0 ? 1 : -1}]
      return [expr {$row_left < $row_right ? -$sign : $sign}]
    }
    string compare $source_left $source_right
  }}} $keys
}

set flops {}
set source_changes 0
foreach key [serpentine [dict keys $pieces]] {
  set members [lsort -real -index 1 [dict get $pieces $key]]
  set strips [dict create]
  foreach member $members {
    dict lappend strips [expr {int(floor([lindex $member 1] / $scan_strip_pitch))}] $member
  }
  set outward [expr {[lindex $key 0] % 2 == 0}]
  foreach strip [lsort -integer [dict keys $strips]] {
    set part [lsort -real -index 2 [dict get $strips $strip]]
    if {!$outward} {
      set part [lreverse $part]
    }
    set outward [expr {!$outward}]
    foreach member $part {
      lappend flops [lindex $member 0]
    }
  }
  incr source_changes
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count flops in $source_changes pieces of one clock source and tile"

# chains take equal runs of that order, the first run for the pin nearest the start
set ports_in_order {}
foreach entry $scan_inputs {
  set box [[lindex $entry 1] getBBox]
  lappend ports_in_order [list $entry [expr {$along == 0 ? [$box xMin] : [$box yMin]}]]
}
set ports_in_order [lsort -integer -index 1 $ports_in_order]

set slice_start 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $ports_in_order $chain 0] index scan_in scan_out
  set slice_end [expr {($chain + 1) * $flop_count / $chain_count}]
  set order [lrange $flops $slice_start [expr {$slice_end - 1}]]
  set slice_start $slice_end

  # no chain ends on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  set tail $last
  while {$tail > 0 && [fed_by_port? [lindex $order $tail]]} {
    incr tail -1
  }
  if {$tail != $last} {
    set kept [lindex $order $tail]
    lset order $tail [lindex $order $last]
    lset order $last $kept
  }

  # scan_in to SI, each QN to the next SI
  set previous [$scan_in getNet]
  set wire 0.0
  set last_place [list $pin_x $pin_y]
  foreach flop $order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    set place [center $flop]
    set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    set last_place $place
  }

  # scan_out keeps its port buffer; the tie behind it goes once nothing else reads it
  set out_net [$scan_out getNet]
  set out_driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver [$iterm getInst]
    }
  }
  if {$out_driver ne "NULL" && [regexp {^BUF} [[$out_driver getMaster] getName]]} {
    set input [$out_driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    $scan_out disconnect
    $scan_out connect $previous
  }
  set changes 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    if {[clock_source [lindex $order $position]] ne [clock_source [lindex $order [expr {$position - 1}]]]} {
      incr changes
    }
  }
  lappend report [format "chain %d: %d flops, %.0f um from pin to pin, %d hops between clock sources, ends on %s" \
    $index [llength $order] $wire $changes [[lindex $order end] getName]]
}

foreach line $report {
  puts "scan stitch: $line"
}
