proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level $::env(LEVEL)
set stage [file rootname [file tail $::env(CHECK_DEF)]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $::env(CHECK_SETTINGS)

# targets of the specification
set target_utilization 54.0
set target_utilization_tolerance 2.0
set target_slvt 28.0
set target_channel 12.0
set target_band_share 0.6
set target_aspect 1.5
set target_aspect_tolerance 0.01
set target_layers {
  part {signal M6 supply M6 straps {}}
  top {signal M7 supply M9 straps {M8 M9}}
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc um {dbu} {
  expr {double($dbu) / [$::block getDbUnitsPerMicron]}
}

proc box {object} {
  set bbox [$object getBBox]
  rect $bbox
}

proc rect {bbox} {
  list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}

proc near {a b {tolerance 0.01}} {
  expr {abs($a - $b) <= $tolerance}
}

proc level_of {layer_name} {
  [$::tech findLayer $layer_name] getRoutingLevel
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# cells of the netlist: no macro, tap, end cap or filler
proc logic_cell {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}}
}

lassign [rect [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set core_x1 1e9
set core_y1 1e9
set core_x2 -1e9
set core_y2 -1e9
foreach row [$block getRows] {
  lassign [box $row] x1 y1 x2 y2
  set core_x1 [expr {min($core_x1, $x1)}]
  set core_y1 [expr {min($core_y1, $y1)}]
  set core_x2 [expr {max($core_x2, $x2)}]
  set core_y2 [expr {max($core_y2, $y2)}]
}

# rows that reach into a box
proc rows_in {x1 y1 x2 y2} {
  set count 0
  foreach row [$::block getRows] {
    lassign [box $row] rx1 ry1 rx2 ry2
    if {$rx1 < $x2 - 0.001 && $rx2 > $x1 + 0.001 && $ry1 < $y2 - 0.001 && $ry2 > $y1 + 0.001} {
      incr count
    }
  }
  return $count
}

# a soft blockage that fills the channel left of a macro and its halo
proc pin_channel {macro halo width} {
  lassign [box $macro] x1 y1 x2 y2
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    lassign [box $blockage] bx1 by1 bx2 by2
    if {[near $bx2 [expr {$x1 - $halo}]] && $bx2 - $bx1 >= $width - 0.01 && $by1 <= $y1 + 0.01 && $by2 >= $y2 - 0.01} {
      return 1
    }
  }
  return 0
}

proc pin_box {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set shape [lindex $boxes 0]
  list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] [[$shape getTechLayer] getName]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# macros: orientation, halo kept free of rows, pin channel on the pin side
proc check_macros {kind macros orientation halo channel} {
  foreach macro $macros {
    set name [$macro getName]
    check "$kind orientation" [expr {[$macro getOrient] eq $orientation}] "$name is [$macro getOrient]"
    lassign [box $macro] x1 y1 x2 y2
    set rows [rows_in [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    check "$kind halo" [expr {$halo > 0 && $rows == 0}] "$name keeps [format %.2f $halo] um free, $rows rows reach in"
    check "$kind pin channel" [expr {$channel > 0 && [pin_channel $macro $halo $channel]}] \
      "$name has a [format %.2f $channel] um soft keep-out on its pin side"
  }
}

# the settings' layers against the level's limits
proc check_layers {} {
  set limits [dict get $::target_layers $::level]
  set signal_limit [level_of [dict get $limits signal]]
  lassign [split $::signal_layers -] low high
  check "signal layers" [expr {[level_of $high] <= $signal_limit}] "signals on $::signal_layers, limit [dict get $limits signal]"
  lassign [split $::clock_layers -] low high
  check "clock layers" [expr {[level_of $high] <= $signal_limit}] "clocks on $::clock_layers, limit [dict get $limits signal]"
  check "supply top layer" [expr {[level_of $::supply_top_layer] == [level_of [dict get $limits supply]]}] \
    "grid up to $::supply_top_layer, target [dict get $limits supply]"

  set highest 0
  set pin_highest 0
  foreach bterm [signal_ports] {
    set layer [lindex [pin_box $bterm] 4]
    set pin_highest [expr {max($pin_highest, [level_of $layer])}]
  }
  check "pin layers" [expr {$pin_highest <= $signal_limit}] "highest signal pin on level $pin_highest"

  set strap_layers {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
        if {[$layer getName] ni $strap_layers} {
          lappend strap_layers [$layer getName]
        }
      }
    }
  }
  if {$::stage ne "floorplan"} {
    check "grid layers" [expr {$highest == [level_of [dict get $limits supply]]}] \
      "grid reaches level $highest, target [dict get $limits supply]"
    foreach layer [dict get $limits straps] {
      check "power straps" [expr {$layer in $strap_layers}] "straps on $layer"
    }
  }
}

# scan flops after the swap, and the share of SLVT cells
proc check_cells {} {
  set plain 0
  set scan 0
  set floating 0
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      incr plain
    }
    if {[string match SDF* $name]} {
      incr scan
      set enable [$inst findITerm SE]
      if {[$enable getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  check "scan flops" [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops or latches"
  check "scan enable" [expr {$floating == 0}] "$floating scan flops with SE unconnected"
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  check "slvt share" [expr {$share <= $::target_slvt}] [format "%.1f %% of %d cells, limit %.0f %%" $share $cells $::target_slvt]
}

if {$level eq "part"} {
  set banks [instances_of $sram_master]
  check "banks" [expr {[llength $banks] == 4}] "[llength $banks] instances of $sram_master"

  # utilization on the scan netlist at the floorplan, before repair and the tree
  if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [logic_cell $master]} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set utilization [expr {100.0 * $area / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]
    check "utilization" [expr {abs($utilization - $target_utilization) <= $target_utilization_tolerance}] \
      [format "%.2f %% of the core, target %.0f +- %.0f %%" $utilization $target_utilization $target_utilization_tolerance]
  }

  # banks along the south edge, pins on the west side of each
  check_macros bank $banks R0 $sram_halo $sram_pin_channel
  foreach bank $banks {
    lassign [box $bank] x1 y1 x2 y2
    check "bank edge" [near $y1 $core_y1] "[$bank getName] stands on the core's south edge"
  }

  # every signal pin on the north edge, in the flow's order from west to east
  set off_edge {}
  set by_x {}
  foreach bterm [signal_ports] {
    lassign [pin_box $bterm] x1 y1 x2 y2 layer
    if {![near $y2 $die_y2] || $layer ne $pin_layer} {
      lappend off_edge [$bterm getName]
    }
    lappend by_x [list [expr {($x1 + $x2) / 2}] [$bterm getName]]
  }
  check "pin edge" [expr {[llength $off_edge] == 0}] \
    "[llength $off_edge] pins off the north edge or off $pin_layer [lrange $off_edge 0 4]"
  set expected {}
  foreach pattern $pin_order {
    set group {}
    foreach item $by_x {
      set name [lindex $item 1]
      if {[string match $pattern $name] && $name ni $expected} {
        lappend group $name
      }
    }
    lappend expected {*}[lsort -dictionary $group]
  }
  set placed [lmap item [lsort -real -index 0 $by_x] {lindex $item 1}]
  check "pin order" [expr {$placed eq $expected}] "north edge follows the order $pin_order"

  set power_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend power_layers [lindex [pin_box $bterm] 4]
    }
  }
  if {$stage ne "floorplan"} {
    check "power pins" [expr {[llength $power_layers] == 2 && [lsort -unique $power_layers] eq $power_pin_layer}] \
      "supply pins on [lsort -unique $power_layers]"
  }
}

if {$level eq "top"} {
  # outline: a 3:2 box with its northeast quarter notched
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [um [$point x]] [um [$point y]]]
  }
  set corners [lsort -unique $corners]
  set width [expr {$die_x2 - $die_x1}]
  set height [expr {$die_y2 - $die_y1}]
  set notch_x [expr {$die_x1 + $width / 2}]
  set notch_y [expr {$die_y1 + $height / 2}]
  set expected [lsort -unique [list [list $die_x1 $die_y1] [list $die_x2 $die_y1] [list $die_x2 $notch_y] \
    [list $notch_x $notch_y] [list $notch_x $die_y2] [list $die_x1 $die_y2]]]
  set outline_ok [expr {[llength $corners] == 6}]
  foreach corner $corners target $expected {
    if {$corner eq "" || $target eq "" || ![near [lindex $corner 0] [lindex $target 0] 1.0] || \
        ![near [lindex $corner 1] [lindex $target 1] 1.0]} {
      set outline_ok 0
    }
  }
  check "outline" $outline_ok "corners $corners"
  set aspect [expr {$width / $height}]
  check "aspect" [expr {abs($aspect / $target_aspect - 1) <= $target_aspect_tolerance}] [format "%.3f x %.3f um, %.3f" $width $height $aspect]

  # partitions: u_part0 flipped in the northwest, the others in a row on the south edge
  set partitions {}
  foreach inst [instances_of $partition_master] {
    regexp {(u_part[0-9]+)$} [$inst getName] -> name
    dict set partitions $name $inst
  }
  check "partitions" [expr {[lsort [dict keys $partitions]] eq {u_part0 u_part1 u_part2 u_part3}}] \
    "[dict keys $partitions]"
  set part0 [dict get $partitions u_part0]
  lassign [box $part0] p0x1 p0y1 p0x2 p0y2
  check "u_part0 orientation" [expr {[$part0 getOrient] eq "MX"}] "[$part0 getOrient]"
  check "u_part0 place" [expr {[near $p0y2 $core_y2] && $p0x2 <= $notch_x && $p0y1 >= $notch_y}] \
    [format "%.2f %.2f to %.2f %.2f, in the northwest" $p0x1 $p0y1 $p0x2 $p0y2]
  set previous ""
  foreach name {u_part1 u_part2 u_part3} {
    set inst [dict get $partitions $name]
    lassign [box $inst] x1 y1 x2 y2
    check "$name orientation" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient]"
    check "$name place" [near $y1 $core_y1] [format "%.2f %.2f on the south edge" $x1 $y1]
    if {$previous ne ""} {
      set gap [expr {$x1 - $previous}]
      set rows [rows_in $previous $y1 $x1 $y2]
      check "channel" [expr {$gap >= 0 && $gap <= $target_channel && $rows == 0}] \
        [format "%.2f um west of %s, %d rows, limit %.0f um" $gap $name $rows $target_channel]
    }
    set previous $x2
  }
  foreach {name inst} $partitions {
    lassign [box $inst] x1 y1 x2 y2
    set rows [rows_in [expr {$x1 - $partition_halo}] [expr {$y1 - $partition_halo}] \
      [expr {$x2 + $partition_halo}] [expr {$y2 + $partition_halo}]]
    check "partition halo" [expr {$rows == 0}] "$name keeps [format %.2f $partition_halo] um free, $rows rows reach in"
  }

  # band: wires counted from the partition's pins at 60 % of the M4 and M6 tracks
  set master [$part0 getMaster]
  set mouth_pins 0
  set pin_x {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || $name eq "clk"} {
      continue
    }
    set bbox [$mterm getBBox]
    lappend pin_x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    if {![string match tc_* $name] && ![string match tr_* $name] && ![string match tile_* $name]} {
      incr mouth_pins
    }
  }
  set capacity [expr {$target_band_share / [um [[$tech findLayer M4] getPitch]] + $target_band_share / [um [[$tech findLayer M6] getPitch]]}]
  set mouth_need [expr {4 * $mouth_pins / $capacity}]
  lassign [box [dict get $partitions u_part1]] x1 y1 x2 p1y2
  set mouth [expr {$p0y1 - $p1y2}]
  check "band mouth" [expr {$mouth >= $mouth_need}] \
    [format "%.2f um between u_part0 and u_part1, %d wires need %.2f um" $mouth [expr {4 * $mouth_pins}] $mouth_need]
  lassign [box [dict get $partitions u_part2]] p2x1 y1 x2 y2
  set east_wires [llength $pin_x]
  foreach x $pin_x {
    if {$p2x1 + $x > $notch_x} {
      incr east_wires
    }
  }
  set east_need [expr {$east_wires / $capacity}]
  set notch_core [expr {$notch_y - ($core_y1 - $die_y1)}]
  lassign [box [dict get $partitions u_part3]] x1 y1 x2 p3y2
  set east [expr {$notch_core - $p3y2}]
  check "band east" [expr {$east >= $east_need}] \
    [format "%.2f um under the notch, %d wires need %.2f um" $east $east_wires $east_need]

  # staging macros of the tile engine, northwest and east of u_part0
  set regfiles [instances_of $regfile_master]
  check "staging macros" [expr {[llength $regfiles] == 4}] "[llength $regfiles] instances of $regfile_master"
  check_macros "staging macro" $regfiles R0 $regfile_halo $regfile_pin_channel
  foreach regfile $regfiles {
    lassign [box $regfile] x1 y1 x2 y2
    check "staging macro place" [expr {$x1 >= $p0x2 && $x2 <= $notch_x && $y1 >= $notch_y}] \
      [format "%s at %.2f %.2f" [$regfile getName] $x1 $y1]
  }

  # pin sides
  set west_edge {}
  set wrong {}
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    lassign [pin_box $bterm] x1 y1 x2 y2 layer
    if {[string match sh_* $name] || $name in {clk rst_n}} {
      if {![near $x1 $die_x1]} {
        lappend wrong $name
      }
      lappend west_edge [list [expr {($y1 + $y2) / 2}] $name]
    } elseif {[regexp {^(m_axi_|s_axil_|axil_|scan_|test_mode)} $name]} {
      if {![near $y1 $die_y1] || $x2 > $notch_x} {
        lappend wrong $name
      }
    } else {
      lappend wrong $name
    }
  }
  check "pin sides" [expr {[llength $wrong] == 0}] \
    "[llength $wrong] pins off their edge [lrange $wrong 0 4]; shader, clk and rst_n west, the rest south west of the notch"

  # shader port pins interleaved by bit: the four lanes of a bit stand together
  set order [lmap item [lsort -real -index 0 $west_edge] {lindex $item 1}]
  set apart 0
  foreach port {sh_req_data sh_rsp_data} {
    for {set bit 0} {$bit < 128} {incr bit} {
      set places [lsort -integer [lmap lane {0 1 2 3} {lsearch -exact $order "$port\[[expr {128 * $lane + $bit}]\]"}]]
      if {[lindex $places 0] < 0 || [lindex $places 3] - [lindex $places 0] != 3} {
        incr apart
      }
    }
  }
  check "shader pin order" [expr {$apart == 0}] "$apart bits whose four lanes are apart"
}

check_layers
check_cells

puts "check_floorplan $level $stage: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
