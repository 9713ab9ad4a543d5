# wire length by layer of the nets listed in reports/eco6_nets.txt, as one table
proc report_changed_wires {block file} {
  set listing [open $::results/reports/eco6_nets.txt]
  set out [open $file w]
  puts $out "net\tlayer\tlength_um\tvias"
  set shape [odb::dbShape]
  while {[gets $listing line] >= 0} {
    set name [lindex [split $line \t] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    set lengths {}
    set vias {}
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      set itr [odb::dbWireShapeItr]
      $itr begin [$net getWire]
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set via_name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
          dict incr vias $via_name
        } else {
          set layer [[$shape getTechLayer] getName]
          set length [expr {max([$shape getDX], [$shape getDY])}]
          dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        }
      }
    }
    if {[dict size $lengths] == 0} {
      puts $out "$name\t-\t0\t-"
    }
    dict for {layer length} $lengths {
      puts $out [format "%s\t%s\t%.3f\t%s" $name $layer [um $length] [join [lmap {via count} $vias {string cat $via ":" $count}] " "]]
    }
  }
  close $listing
  close $out
}
