# ECO 4: the spare groups of the top (specification, section "ECO 4: spare cells")

# one group: the partition's mix (the top's logic is 79% RVT in the same drives)
source flow/spares_part.tcl

set spare_reach 40.0
set spare_grid 2.16

# partitions keep their halo and the channels between them free
set spare_partition_keepout 3.24
set spare_pin_edges {west south}

# the notch, the die's northeast quarter from its centre, and a band along its edges
set spare_notch_keepout 5.4
proc spare_keepout_boxes {die} {
  lassign $die x0 y0 x1 y1
  set notch_x [expr {($x0 + $x1) / 2.0}]
  set notch_y [expr {($y0 + $y1) / 2.0}]
  set band $::spare_notch_keepout
  return [list [list [expr {$notch_x - $band}] [expr {$notch_y - $band}] $x1 $y1]]
}
