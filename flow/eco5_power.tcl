# ECO 5 on release 1.4: power recovery on the routed database of one level (specification,
# section "ECO 5: power recovery"). Traced hold chains that no mode or corner needs come out;
# then, in batches, the level's clock leaves, buffers that may become the kit's delay cells,
# cells one drive strength down and cells one threshold slower change where every path through
# them keeps the margins, judged on the extracted wires in every mode at SS and FF, and at the
# partition also within what the top allows its ports. Only the changed nets are routed again,
# a change that the routed wires show short of the margins goes back, and no kept cell moves.
source flow/eco5_load.tcl

# the sign-off's slew at SS came out up to a fifth above this session's on changed nets, so
# the slew limit is judged here with a margin
foreach mode $modes {
  set_mode $mode
  set_max_transition $judged_max_slew [current_design]
}

proc scene_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set slacks $name [list [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  return $slacks
}

# worst setup and hold of the paths through an instance, in ps, over every scene
proc inst_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "INF" && $s < $setup} {
      set setup $s
    }
    if {$h ne "INF" && $h < $hold} {
      set hold $h
    }
  }
  list $setup $hold
}

# a clock leaf buffer: the paths of the registers that it clocks, launched or captured, and
# the slew at their clock pins
proc leaf_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

proc leaf_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach sink [leaf_sinks $inst] {
    foreach iterm [$sink getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
      }
      set pin [sta::find_pin [$sink getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || [sta::is_clock $pin]} {
        continue
      }
      set s [get_property $pin slack_max]
      set h [get_property $pin slack_min]
      if {$s ne "INF" && $s < $setup} {
        set setup $s
      }
      if {$h ne "INF" && $h < $hold} {
        set hold $h
      }
    }
  }
  list $setup $hold
}

proc leaf_slew {inst} {
  set worst 0.0
  foreach sink [leaf_sinks $inst] {
    foreach iterm [$sink getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq [[$inst findITerm Y] getNet]} {
        set slew [get_property [sta::find_pin [$sink getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

proc slacks_of {inst} {
  if {[dict exists $::clock_leaves [$inst getName]]} {
    return [leaf_slacks $inst]
  }
  inst_slacks $inst
}

set before [scene_slacks]
set report [open $results/reports/power_before.rpt w]
dict for {scene pair} $before {
  puts $report [format "%-12s setup %8.2f  hold %8.2f" $scene {*}$pair]
}
close $report

# what stays: spares, ties and every other dont_touch cell, the clock network, macros, fill,
# and what the level's settings keep
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch] || [string match spare_* $name]
      || [$master getType] ne "CORE"} {
    dict set kept $name 1
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && [sta::is_clock $pin]} {
        dict set kept $name 1
        break
      }
    }
  }
  foreach pattern $kept_masters {
    if {[string match $pattern [$master getName]]} {
      dict set kept $name 1
    }
  }
}
foreach name [level_kept_cells] {
  dict set kept $name 1
}
# the drivers of the level's outputs: the sign-off times them with the loads of its own port
# table, and an output that logic holds constant has no slew in this session
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set kept [[$iterm getInst] getName] 1
    }
  }
}

# the trees of the test controls: constant in every mode of the session, so its limits see no
# slew on them, while the sign-off judges their slew all the same
foreach port $kept_trees {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "power: the level has no port $port"
  }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
          && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        dict set kept [$inst getName] 1
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  puts "power: [dict size $seen] cells of the $port tree kept"
}
foreach pattern $kept_names {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set kept [$inst getName] 1
    }
  }
}

# the clock leaves that the level lets change: buffers that drive registers alone
set clock_leaves {}
foreach pattern $clock_leaf_cells {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && [dict exists $kept $name] && ![$inst isDoNotTouch]
        && [string match BUF* [[$inst getMaster] getName]]} {
      set only_registers 1
      foreach sink [leaf_sinks $inst] {
        if {![[$sink getMaster] isSequential] || [string match ICG* [[$sink getMaster] getName]]} {
          set only_registers 0
        }
      }
      if {$only_registers} {
        dict set clock_leaves $name 1
      }
    }
  }
}
# the clock trunk's buffers above the leaves, which may take a slower threshold all together
set clock_trunk {}
foreach pattern $clock_trunk_cells {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && ![dict exists $clock_leaves $name] && ![$inst isDoNotTouch]
        && [string match BUF* [[$inst getMaster] getName]]} {
      set pin [sta::find_pin $name/Y]
      if {$pin ne "NULL" && [sta::is_clock $pin]} {
        dict set clock_trunk $name 1
      }
    }
  }
}
puts "power: [dict size $kept] cells kept out of every change, [dict size $clock_leaves] clock leaves and\
  [dict size $clock_trunk] trunk buffers of them may change"

# the level above: each port path may lose only the slack that the level above has on it
proc port_cone {bterm} {
  set direction [$bterm getIoType]
  set nets [list [$bterm getNet]]
  set seen {}
  set cells {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      dict set cells [$inst getName] 1
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  dict keys $cells
}

proc port_slacks {port} {
  set pin [get_ports $port]
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

set port_allowance {}
set port_cells {}
set port_start {}
if {$port_slack_table ne ""} {
  set handle [open $port_slack_table]
  if {[gets $handle] ne "port\tsetup_ps\thold_ps"} {
    error "power: $port_slack_table is not a table of port slacks"
  }
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] port setup hold
    foreach value [list $setup $hold] {
      if {$value ne "INF" && ![string is double -strict $value]} {
        error "power: $port_slack_table: unread line: $line"
      }
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "power: $port_slack_table names $port, which the level does not have"
    }
    if {[$bterm getSigType] eq "CLOCK" || $port eq "clk" || ($setup eq "INF" && $hold eq "INF")} {
      continue
    }
    dict set port_allowance $port [list \
      [expr {$setup eq "INF" ? 1e9 : max(0.0, $setup - $port_setup_margin)}] \
      [expr {$hold eq "INF" ? 1e9 : max(0.0, $hold - $port_hold_margin)}]]
    dict set port_cells $port [port_cone $bterm]
    dict set port_start $port [port_slacks $port]
  }
  close $handle
  puts "power: [dict size $port_allowance] ports with an allowance from the level above"
}

# ports whose paths lost more than their allowance
proc ports_lost {} {
  set lost {}
  dict for {port allowance} $::port_allowance {
    lassign $allowance setup_allowed hold_allowed
    lassign [dict get $::port_start $port] setup0 hold0
    lassign [port_slacks $port] setup hold
    if {($setup0 ne "INF" && $setup ne "INF" && $setup0 - $setup > $setup_allowed)
        || ($hold0 ne "INF" && $hold ne "INF" && $hold0 - $hold > $hold_allowed)} {
      lappend lost $port
    }
  }
  return $lost
}

remove_fillers
global_route -start_incremental

# the changes, as they stand: instance -> {kind from to}
set changes {}
set touched_nets {}

proc note_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched_nets [$net getName] 1
    }
  }
}

# 1. hold chains that the trace finds unneeded at every corner
proc hold_buffer? {inst} {
  expr {$inst ne "NULL" && [string match hold* [$inst getName]]}
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the chain from its head, if it is a line: each buffer but the last drives the next one
# alone, so that only the last one's loads need another driver
proc chain_of {head} {
  set chain [list $head]
  set inst $head
  while 1 {
    set next {}
    set others 0
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[hold_buffer? [$iterm getInst]]} {
        lappend next [$iterm getInst]
      } else {
        incr others
      }
    }
    if {[llength $next] == 0} {
      return $chain
    }
    if {[llength $next] > 1 || $others > 0 || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set inst [lindex $next 0]
    lappend chain $inst
  }
}

# lacking = delay - slack + margin at the corner and mode that needs the chain most
if {[llength $hold_tables] != 2} {
  error "power: the trace's tables of SS and FF are needed, HOLD_TABLES gives '$hold_tables'"
}
set lacking {}
foreach table $hold_tables {
  set handle [open $table]
  set header [split [gets $handle] \t]
  if {$header ne {head buffers scene slack delay capture start end start_kind end_kind}} {
    error "power: $table has columns $header"
  }
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] head count scene slack delay
    if {$scene eq "none"} {
      set value unconstrained
    } elseif {![string is double -strict $slack] || ![string is double -strict $delay]} {
      error "power: $table: unread line: $line"
    } else {
      set value [expr {$delay - $slack + $hold_trace_margin}]
    }
    if {![dict exists $lacking $head]} {
      dict set lacking $head {}
    }
    dict lappend lacking $head $value
  }
  close $handle
}

# inputs of standard cells on no net, which a removal must not add to
proc open_inputs {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
set open_before [open_inputs]

set removed_chains 0
set skipped {}
dict for {head values} $lacking {
  if {[llength $values] != [llength $hold_tables] || "unconstrained" in $values} {
    dict incr skipped "not timed at every corner"
    continue
  }
  if {[tcl::mathfunc::max {*}$values] > 0} {
    continue
  }
  set first [$block findInst $head]
  if {$first eq "NULL"} {
    error "power: the traced chain $head is not in the database"
  }
  if {[dict exists $kept $head]} {
    dict incr skipped "kept"
    continue
  }
  set chain [chain_of $first]
  if {[llength $chain] == 0} {
    dict incr skipped "branches, or feeds other cells between its buffers"
    continue
  }
  set last [lindex $chain end]
  set in_net [[$first findITerm A] getNet]
  set out_net [[$last findITerm Y] getNet]
  if {[llength [$out_net getBTerms]] > 0} {
    dict incr skipped "drives a port"
    continue
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $last} {
      dict set ::touched_nets [$in_net getName] 1
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  dict set ::touched_nets [$in_net getName] 1
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    dict set changes [$inst getName] [list removed [[$inst getMaster] getName] {}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  incr removed_chains
}
dict for {reason count} $skipped {
  puts "power: $count unneeded chains stay: $reason"
}
puts "power: $removed_chains chains removed, [llength [dict keys $changes]] hold buffers"
if {[open_inputs] != $open_before} {
  error "power: the removals left [expr {[open_inputs] - $open_before}] more inputs on no net"
}

# 2. smaller drive strengths, the kit's delay cells for buffers, and slower thresholds, in
# rounds: a batch of cells with room to spare is changed, and a change goes back where a path
# through the cell or through its driver falls under a margin. A cell that goes back tries its
# next candidate of that kind in a later round.
proc master_parts {name} {
  if {[regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size fast vt]} {
    return [list $base $size $fast $vt]
  }
  return {}
}

proc usable {name} {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return 0
  }
  foreach pattern $::eco_cells_freed {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc width_of {name} {
  [[ord::get_db] findMaster $name] getWidth
}

# the candidates of a kind for a cell, best first; each fits inside the cell's own sites
proc candidates {inst kind} {
  set kind [string map {clock_ {}} $kind]
  set name [[$inst getMaster] getName]
  set width [width_of $name]
  set found {}
  if {$kind eq "size"} {
    set parts [master_parts $name]
    if {$parts eq ""} {
      return {}
    }
    lassign $parts base size fast vt
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
      foreach suffix [lsort -unique [list $fast {} f]] {
        lappend found ${base}x${smaller}${suffix}_ASAP7_75t_$vt
      }
    }
  } elseif {$kind eq "delay"} {
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      return {}
    }
    foreach pattern $::delay_cells_barred {
      if {[string match $pattern [$inst getName]]} {
        return {}
      }
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return {}
      }
    }
    set order [expr {[hold_buffer? $inst] ? $::delay_cells_hold : $::delay_cells_other}]
    foreach cell $order {
      lappend found ${cell}_ASAP7_75t_$vt
    }
  } else {
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
      return {}
    }
    foreach slower [dict get {SL {L R} L {R} R {}} $vt] {
      lappend found $stem$slower
    }
  }
  set fitting {}
  foreach candidate $found {
    if {[usable $candidate] && [width_of $candidate] <= $width
        && ($kind ne "vt" || [width_of $candidate] == $width)} {
      lappend fitting $candidate
    }
  }
  if {$kind ne "delay"} {
    return [lrange $fitting 0 0]
  }
  return $fitting
}

# the new master keeps the old one's lower left corner, so that a narrower cell stays in the
# sites that the old one held whatever its orientation
proc swap {inst master_name} {
  lassign [$inst getLocation] x y
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $inst setLocation $x $y
}

# cells whose output pins break a slew or capacitance limit
proc limit_violators {} {
  set file $::results/reports/power_limits.tmp
  report_check_types -max_slew -max_capacitance -violators > $file
  set handle [open $file]
  set insts {}
  while {[gets $handle line] >= 0} {
    set first [lindex [string trim $line] 0]
    if {[regexp {^(.+)/([A-Z0-9]+)$} $first -> inst pin_name] && [string match *VIOLATED* $line]} {
      dict set insts $inst 1
      # a load pin's slew is its driver's doing
      set db_inst [$::block findInst $inst]
      if {$db_inst ne "NULL" && [$db_inst findITerm $pin_name] ne "NULL"
          && [[$db_inst findITerm $pin_name] isInputSignal] && [[$db_inst findITerm $pin_name] getNet] ne "NULL"} {
        set driver [driver_iterm [[$db_inst findITerm $pin_name] getNet]]
        if {$driver ne "NULL"} {
          dict set insts [[$driver getInst] getName] 1
        }
      }
    }
  }
  close $handle
  file delete $file
  return $insts
}

proc limits_broken {inst} {
  dict exists $::violators [$inst getName]
}

# the margin that a changed cell's paths keep: the level's, or what the path had if less
proc margins_of {name} {
  dict get $::start_slacks $name
}

set start_slacks {}
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]] || [dict exists $clock_leaves [$inst getName]]} {
    dict set start_slacks [$inst getName] [slacks_of $inst]
  }
}

# the trunk in one batch, kept only if no mode or corner then falls under its margin, or under
# what it had if that was less
proc trunk_round {} {
  global block changes clock_trunk setup_margin hold_margin
  set start [scene_slacks]
  set batch {}
  foreach name [dict keys $clock_trunk] {
    set inst [$block findInst $name]
    set to [lindex [candidates $inst vt] 0]
    if {$to ne ""} {
      dict set batch $name [list [[$inst getMaster] getName] $to]
      swap $inst $to
    }
  }
  set ok 1
  dict for {scene pair} [scene_slacks] {
    lassign $pair setup hold
    lassign [dict get $start $scene] setup0 hold0
    if {$setup < min($setup_margin, $setup0) || $hold < min($hold_margin, $hold0)} {
      puts [format "power: the trunk batch leaves %s at setup %.2f (%.2f), hold %.2f (%.2f)" \
        $scene $setup $setup0 $hold $hold0]
      set ok 0
    }
  }
  if {!$ok} {
    dict for {name pair} $batch {
      swap [$block findInst $name] [lindex $pair 0]
    }
    puts "power: trunk round: [dict size $batch] buffers given back"
    return 0
  }
  dict for {name pair} $batch {
    dict set changes $name [list clock_trunk {*}$pair]
  }
  puts "power: trunk round: [dict size $batch] buffers one threshold slower"
  return [dict size $batch]
}

proc round_of {kind guard} {
  if {$kind eq "clock_trunk"} {
    return [trunk_round]
  }
  global block kept changes start_slacks setup_margin hold_margin violators tried clock_leaves
  set clock_kind [string match clock_* $kind]
  set batch {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_slacks $name] || $clock_kind != [dict exists $clock_leaves $name]} {
      continue
    }
    set to ""
    foreach candidate [candidates $inst $kind] {
      if {![dict exists $tried $name $candidate]} {
        set to $candidate
        break
      }
    }
    if {$to eq ""} {
      continue
    }
    dict set tried $name $to 1
    lassign [slacks_of $inst] setup hold
    if {$setup < $setup_margin + $guard || ($clock_kind && $hold < $hold_margin + $guard)} {
      continue
    }
    dict set batch $name [list [[$inst getMaster] getName] $to]
  }
  dict for {name pair} $batch {
    swap [$block findInst $name] [lindex $pair 1]
  }
  # undo where a path through the cell, or its driver's other loads, fall under a margin
  set undone 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set ::violators [limit_violators]
    set back {}
    dict for {name pair} $batch {
      set inst [$block findInst $name]
      lassign [slacks_of $inst] setup hold
      lassign [dict get $start_slacks $name] setup0 hold0
      if {$clock_kind && [leaf_slew $inst] > $::clock_slew_limit} {
        lappend back $name
        continue
      }
      if {$setup < min($setup_margin, $setup0) || $hold < min($hold_margin, $hold0) || [limits_broken $inst]} {
        lappend back $name
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [driver_iterm [$iterm getNet]]
        if {$driver eq "NULL"} {
          continue
        }
        set dname [[$driver getInst] getName]
        if {[dict exists $start_slacks $dname]} {
          lassign [inst_slacks [$driver getInst]] dsetup dhold
          lassign [dict get $start_slacks $dname] dsetup0 dhold0
          if {$dhold < min($hold_margin, $dhold0) || $dsetup < min($setup_margin, $dsetup0)} {
            lappend back $name
            break
          }
        }
      }
    }
    foreach port [ports_lost] {
      foreach name [dict get $::port_cells $port] {
        if {[dict exists $batch $name] && $name ni $back} {
          lappend back $name
        }
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      swap [$block findInst $name] [lindex [dict get $batch $name] 0]
      dict unset batch $name
      incr undone
    }
  }
  dict for {name pair} $batch {
    lassign $pair from to
    set kinds $kind
    if {[dict exists $changes $name]} {
      lassign [dict get $changes $name] kinds from
      set kinds [lsort -unique [concat $kinds $kind]]
    }
    dict set changes $name [list $kinds $from $to]
  }
  puts "power: $kind round with guard $guard ps: [dict size $batch] changed, $undone undone"
  return [dict size $batch]
}

set tried {}
foreach {kind guard} $recovery_rounds {
  round_of $kind $guard
}

# every scene against its start: no worse than the margin, or than it was
set after [scene_slacks]
dict for {scene pair} $after {
  lassign $pair setup hold
  lassign [dict get $before $scene] setup0 hold0
  puts [format "power: %-12s setup %8.2f (%8.2f)  hold %8.2f (%8.2f)" $scene $setup $setup0 $hold $hold0]
}

# changed cells keep their origin; only the nets of resized cells and removed buffers route
# again, in the router's incremental mode
proc route_nets {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::results/reports/power_drt_violations.rpt -droute_end_iter $::route_end_iteration
}

foreach {name change} $changes {
  lassign $change kinds from to
  if {"size" in $kinds || "delay" in $kinds || "clock_size" in $kinds} {
    note_nets [$block findInst $name]
  }
}
check_placement -verbose
route_nets [dict keys $touched_nets]

# on the routed wires: a path under the margins less the routing allowance gives back the
# changes on it and on the nets that it crosses, and those nets route again
proc changed_on_paths {scene check limit} {
  set found {}
  set ends [find_timing_paths -path_delay $check -scenes $scene -slack_max $limit -group_path_count 1000 \
    -endpoint_path_count 1]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::changes $inst] && [lindex [dict get $::changes $inst] 0] ne "removed"} {
        dict set found $inst 1
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net] {
        set other [get_full_name [get_cells -of_objects $load]]
        if {[dict exists $::changes $other] && [lindex [dict get $::changes $other] 0] ne "removed"} {
          dict set found $other 1
        }
      }
    }
    # the clock leaves of the registers at both ends
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      set inst [$::block findInst [get_full_name [get_cells -quiet -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
      }
      set driver [driver_iterm [[$inst findITerm CLK] getNet]]
      if {$driver ne "NULL" && [dict exists $::changes [[$driver getInst] getName]]} {
        dict set found [[$driver getInst] getName] 1
      }
    }
  }
  dict keys $found
}

set given_back 0
for {set round 0} {$round < $route_rounds} {incr round} {
  extract_for_timing $results/reports/power_round.spef
  set back {}
  foreach scene [dict keys $before] {
    lappend back {*}[changed_on_paths $scene max [expr {$setup_margin - $route_allowance_setup}]]
    lappend back {*}[changed_on_paths $scene min [expr {$hold_margin - $route_allowance_hold}]]
  }
  foreach port [ports_lost] {
    foreach name [dict get $port_cells $port] {
      if {[dict exists $changes $name] && [lindex [dict get $changes $name] 0] ne "removed"} {
        lappend back $name
      }
    }
  }
  set violators [limit_violators]
  dict for {name change} $changes {
    if {[lindex $change 0] eq "removed"} {
      continue
    }
    if {[dict exists $violators $name]
        || ([dict exists $clock_leaves $name] && [leaf_slew [$block findInst $name]] > $clock_slew_limit)} {
      lappend back $name
    }
  }
  set back [lsort -unique $back]
  puts "power: routing round $round gives back [llength $back] changes"
  if {[llength $back] == 0} {
    break
  }
  global_route -start_incremental
  set nets {}
  foreach name $back {
    set inst [$block findInst $name]
    lassign [dict get $changes $name] kinds from to
    swap $inst $from
    dict unset changes $name
    incr given_back
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  route_nets [lsort -unique $nets]
}
file delete $results/reports/power_round.spef
puts "power: $given_back changes given back on the routed wires"

filler_placement $filler_masters
global_connect
check_placement -verbose
report_design_area > $results/reports/final_area.rpt
write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
save_stage final

set report [open $results/reports/power_changes.tsv w]
puts $report "instance\tchange\tfrom\tto"
foreach name [lsort [dict keys $changes]] {
  lassign [dict get $changes $name] kinds from to
  puts $report "$name\t[join $kinds +]\t$from\t$to"
}
close $report
set report [open $results/reports/power_cells.tsv w]
foreach name [lsort [dict keys $changes]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lassign [$inst getLocation] x y
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
  }
}
close $report
# the spare groups are those of the release
foreach file {spare_groups.tsv spare_cells.tsv spare_nets.txt} {
  file copy -force $release/reports/$file $results/reports/$file
}
set report [open $results/reports/power_nets.txt w]
puts $report [join [lsort [dict keys $touched_nets]] \n]
close $report
set counts {}
foreach {name change} $changes {
  dict incr counts [join [lindex $change 0] +]
}
puts "power: changes $counts, [dict size $touched_nets] nets routed again"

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
      error "power: after $count flops chain $index reaches [llength $found] scan inputs"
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

# timing on the new extraction
extract_for_timing $results/final.spef
report_scenes $results/reports/final_scenes.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/final_scenes.rpt
set final [scene_slacks]
set report [open $results/reports/power_after.rpt w]
dict for {scene pair} $final {
  puts $report [format "%-12s setup %8.2f  hold %8.2f" $scene {*}$pair]
}
close $report
