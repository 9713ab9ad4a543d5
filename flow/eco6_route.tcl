# ECO 6, second session: the changed nets routed on M2 to M4 alone, with every other wire held.
# The router moves neighbours and ignores fixed wires, so in this session, read from DEF, every
# net that is not changed becomes special, its shapes near the change kept as special wires;
# the router then sees them as obstructions and routes only the changed nets. Their wiring is
# spliced into the released DEF afterwards.
source flow/common.tcl
read_def $results/eco6_netlist.def
set block [ord::get_db_block]

set changed {}
set listing [open $results/reports/eco6_nets.txt]
while {[gets $listing line] >= 0} {
  dict set changed [lindex [split $line \t] 0] 1
}
close $listing

# the window: every pin of a changed net and a margin for the detours
set margin [dbu 20.0]
set x1 Inf
set y1 Inf
set x2 -Inf
set y2 -Inf
dict for {name _} $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set x1 [expr {$x1 - $margin}]
set y1 [expr {$y1 - $margin}]
set x2 [expr {$x2 + $margin}]
set y2 [expr {$y2 + $margin}]
puts "eco6: window [um $x1] [um $y1] [um $x2] [um $y2]"

# held nets: a net with any wire in the window keeps all its shapes, so that no cut end makes
# a fault of its own
set shape [odb::dbShape]
set shapes 0
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      set swire [odb::dbSWire_create $net ROUTED]
      set itr [odb::dbWireShapeItr]
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
      incr held
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "eco6: $held nets held in the window with $shapes shapes"

set_routing_layers -signal M2-M4
global_route -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -droute_end_iter $route_end_iteration \
  -output_drc $results/reports/eco6_drt_violations.rpt
write_def $results/eco6_routed.def
