proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corners [setting CORNERS [setting CORNER SS]]
set corner [lindex $corners 0]
set level [setting LEVEL part]
source flow/settings_$level.tcl

# a grade's own settings of the level, where they differ from the release's
if {[setting GRADE_SETTINGS ""] ne ""} {
  source [setting GRADE_SETTINGS ""]
}

set_thread_count 8

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# timing libraries of one corner, or of several for repair after the clock tree
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach each $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
  foreach vt $threshold_flavors {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}VT_${each}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${each}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}VT_${each}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${each}_nldm_220123.lib
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${each}_nldm_211120.lib.gz
  }
  foreach lib [macro_libs $each] {
    read_liberty {*}$corner_option $lib
  }
}

proc set_wire_values {} {
  source $::platform/setRC.tcl

  # clock nets are routed on M5 and above, not at the platform's average
  set_wire_rc -clock -layer M5
  foreach {layer resistance} $::extra_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_sdc $::constraints
  set_wire_values
  set_dont_use $::dont_use
}

# the extraction reaches the timer through a SPEF file
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

proc report_placed_timing {file} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# worst setup and hold at each corner of the session
proc report_corners {file} {
  close [open $file w]
  foreach each $::corners {
    set corner_option [expr {[llength $::corners] > 1 ? [list -corner $each] : {}}]
    set report [open $file a]
    puts $report "corner $each"
    close $report
    foreach check {max min} {
      report_checks -path_delay $check {*}$corner_option -format end -group_path_count 1 -digits 1 >> $file
    }
  }
}

file mkdir $results $results/reports

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# area of cells and of macros, in um2
proc netlist_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}

# pin-side keep-out that repair buffers may still use
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  return $blockage
}

# offset and pitch of a layer's routing tracks along one axis, in um
proc track_pattern {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list [um $origin] [um $step]
}

# free track positions along an edge, clear of the given strap spans
proc free_tracks {low high offset pitch spans} {
  set tracks {}
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  for {set k $first} {$offset + $k * $pitch <= $high} {incr k} {
    set x [expr {$offset + $k * $pitch}]
    set clear 1
    foreach {from to} $spans {
      if {$x >= $from && $x <= $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $x
    }
  }
  return $tracks
}

# spans of the strap pairs along one axis, with room for a pin beside them
proc strap_spans {strap start end keep} {
  set spans {}
  set width [dict get $strap width]
  set pair [expr {2 * $width + [dict get $strap spacing]}]
  for {set x [expr {$start + [dict get $strap offset]}]} {$x < $end} {set x [expr {$x + [dict get $strap pitch]}]} {
    lappend spans [expr {$x - $keep}] [expr {$x + $pair + $keep}]
  }
  return $spans
}

# n positions spread evenly over the free tracks
proc spread {tracks count} {
  set available [llength $tracks]
  if {$count > $available} {
    error "$count pins need more than the $available free tracks"
  }
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $available / 2 : int(round($i * ($available - 1.0) / ($count - 1)))}]
    lappend positions [lindex $tracks $index]
  }
  return $positions
}

# signal ports matching the patterns, in pattern order and by bit within a pattern
proc ordered_ports {patterns {complete 1}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend group $name
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  set missing {}
  foreach name $names {
    if {$name ni $ordered} {
      lappend missing $name
    }
  }
  if {$complete && [llength $missing]} {
    error "ports without a place in the pin order: [lrange $missing 0 9]"
  }
  return $ordered
}

# worst setup and hold of every scene
proc report_scenes {file} {
  set report [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "%-12s setup %8.2f  hold %8.2f" $name [worst_slack -max -scene $name] \
      [worst_slack -min -scene $name]]
  }
  close $report
  report_tns >> $file
  report_tns -min >> $file
}
