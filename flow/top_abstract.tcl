source flow/common.tcl
set run [setting RUN unnamed]
set ::clock_tree_built 1
read_db $results/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the views are timed without set_driving_cell, as the partition's are
set views $results/abstract
file mkdir $views
set source [open $constraints]
set filtered [open $views/${design}_$corner.views.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered

# extracted before the constraints, so that the port budgets count from the routed tree
set_wire_values
extract_for_timing $views/${design}_$corner.spef
read_sdc $views/${design}_$corner.views.sdc
set_propagated_clock [all_clocks]

proc read_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

set library $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library
write_file $library "/* $design at $corner, run $run, from $results/final.odb */\n[read_file $library]"

# the abstract comes with the slow view
if {$corner eq "SS"} {
  # supply pins on the M8 straps too, beside the grid's own M9 pins
  set m8 [$tech findLayer M8]
  foreach name {VDD VSS} {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
          odb::dbBox_create $pin $m8 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    $pin setPlacementStatus FIRM
  }

  # layers in use: the cells' and macros' own, the grid's and the router's
  set used {}
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL"} {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set used [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] bottom top
    set from [[$tech findLayer $bottom] getRoutingLevel]
    set to [[$tech findLayer $top] getRoutingLevel]
    foreach layer [$tech getLayers] {
      set level [$layer getRoutingLevel]
      if {$level >= $from && $level <= $to} {
        dict set used [$layer getName] 1
      }
    }
  }

  # the outline as rectangles, one band of the polygon at a time, so that the notch stays open
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$x1 == $x2} {
      lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }
  set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set outline {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x bottom top
      if {$bottom <= $low && $top >= $high} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend outline [list $left $low $right $high]
    }
  }

  # every layer in use is blocked over the outline, in the order of the technology
  set obstruction "  OBS\n"
  foreach layer [$tech getLayers] {
    if {![dict exists $used [$layer getName]] || [$layer getType] eq "CUT"} {
      continue
    }
    append obstruction "    LAYER [$layer getName] ;\n"
    foreach rect $outline {
      append obstruction "     RECT  [join [lmap value $rect {format %.3f [um $value]}]] ;\n"
    }
  }
  append obstruction "  END\n"

  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set text [read_file $lef]
  if {![regsub {\n  OBS\n.*?\n  END\n(END [^\n]+\nEND LIBRARY)} $text "\n$obstruction\\1" text]} {
    error "no obstruction section in $lef"
  }
  write_file $lef "# $design, run $run, from $results/final.odb\n$text"
}
