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

# chains take equal slices of the flops along the pin edge, west or south first, in the
# order of their pins along it
set flops {}
foreach inst [$block getInsts] {
  if {[scan_flop? $inst]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flops [lsort -real -index [expr {1 + $along}] $flops]
set flop_count [llength $flops]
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
  set slice [lrange $flops $slice_start [expr {$slice_end - 1}]]
  set slice_start $slice_end

  # an even number of strips, so that the chain ends at the pin edge; the last strip is
  # the one nearest the pin, since scan_out is timed in every mode
  set low [lindex $slice 0 [expr {1 + $along}]]
  set high [lindex $slice end [expr {1 + $along}]]
  set strips [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $scan_strip_pitch))))}]
  set pin_along [expr {$along == 0 ? $pin_x : $pin_y}]
  set from_far [expr {abs($pin_along - $low) > abs($pin_along - $high)}]
  if {!$from_far} {
    set slice [lreverse $slice]
  }
  set order {}
  set size [llength $slice]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $slice [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    set outward [expr {$strip % 2 == 0}]
    set members [lsort -real -index [expr {1 + $depth}] $members]
    if {($away > 0) != $outward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
  }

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
  lappend report [format "chain %d: %d flops, %.0f um from pin to pin, %d strips, ends on %s" \
    $index [llength $order] $wire $strips [[lindex $order end] getName]]
}

foreach line $report {
  puts "scan stitch: $line"
}
