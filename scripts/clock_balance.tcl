# clock arrival at the registers of each level in one scene of the session's corner, with
# each partition's mean held to the top's own
set balance_scene [setting BALANCE_SCENE func_$corner]
set balance_limit [setting BALANCE_LIMIT 30]
set balance_partitions [setting BALANCE_PARTITIONS $partitions]
set balance_file [setting BALANCE_REPORT [file dirname $report_file]/balance_$corner.rpt]
set balance_lines {}
set rows {}

proc balance_line {line} {
  upvar #0 balance_lines balance_lines report report
  lappend balance_lines $line
  puts $report $line
  puts $line
}

proc balance_fail {message} {
  incr ::failures
  balance_line "FAIL balance $message"
}

# midway between early and late arrival of the clock's rising edge, rising at the pin
proc clock_arrival {scene clock pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set arrival {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set pattern {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$}
    if {![regexp $pattern $line -> edge_clock edge early late]} {
      error "unparsed line at $pin: $line"
    }
    if {$edge_clock eq $clock && $edge eq "^"} {
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising arrival of $clock at $pin: $line"
      }
      set arrival [expr {($early + $late) / 2.0}]
    }
  }
  if {$arrival eq ""} {
    error "no arrival of $clock at $pin"
  }
  return $arrival
}

# registers whose D or SI an input reaches, or whose output reaches an output, among members
proc port_registers {inputs outputs members} {
  upvar #0 register_pin register_pin
  set found [dict create]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      set cell [get_full_name [get_property $pin instance]]
      if {[get_property $pin name] in {D SI} && [dict exists $register_pin $cell]} {
        dict set found [dict get $register_pin $cell] 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      dict set found [get_full_name $pin] 1
    }
  }
  lmap pin $members {expr {[dict exists $found $pin] ? $pin : [continue]}}
}

if {$balance_scene ni [lmap scene [get_scenes] {get_name $scene}]} {
  balance_fail "scene $balance_scene is not defined"
} else {
  set_scene $balance_scene

  # rising-edge registers by level; clk reaches the clk_lite registers too, and the SRAM and
  # register-file macros are no registers here
  set lite_pins [dict create]
  foreach pin [all_registers -rise_clock clk_lite -clock_pins -edge_triggered] {
    dict set lite_pins [get_full_name $pin] 1
  }
  set register_pin [dict create]
  set level_pins [dict create top {} top_lite {}]
  foreach partition $balance_partitions {
    dict set level_pins $partition {}
  }
  foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory]} {
      continue
    }
    set cell [get_full_name $cell]
    set pin [get_full_name $pin]
    dict set register_pin $cell $pin
    set level [expr {[dict exists $lite_pins $pin] ? "top_lite" : "top"}]
    foreach partition $partitions {
      if {[string first $partition/ $cell] == 0} {
        set level $partition
      }
    }
    if {[dict exists $level_pins $level]} {
      dict lappend level_pins $level $pin
    }
  }

  # the top's port registers are its own on clk; the forwarded clock's port is left out
  set top_outputs {}
  foreach port [all_outputs] {
    if {![llength [get_property $port clocks]]} {
      lappend top_outputs $port
    }
  }
  set top_ports [port_registers [all_inputs -no_clocks] $top_outputs [dict get $level_pins top]]
  set groups [list [list top clk [dict get $level_pins top]] \
    [list top clk_lite [dict get $level_pins top_lite]] [list "top ports" clk $top_ports]]
  foreach partition $balance_partitions {
    set members [dict get $level_pins $partition]
    set inputs [get_pins -quiet -filter "direction == input" $partition/*]
    set outputs [get_pins -quiet -filter "direction == output" $partition/*]
    lappend groups [list $partition clk $members] \
      [list "$partition ports" clk [port_registers $inputs $outputs $members]]
  }

  # arrival by group
  set means [dict create]
  foreach group $groups {
    lassign $group name clock pins
    set arrivals {}
    set unparsed {}
    foreach pin $pins {
      if {[catch {clock_arrival $balance_scene $clock $pin} arrival]} {
        lappend unparsed $arrival
      } else {
        lappend arrivals $arrival
      }
    }
    if {![llength $pins]} {
      balance_fail "$name: no registers on $clock"
    }
    if {[llength $unparsed]} {
      balance_fail "$name: [llength $unparsed] pins without an arrival, first [lindex $unparsed 0]"
    }
    if {![llength $arrivals]} {
      lappend rows [list $name $clock [llength $pins] {} {} {}]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means "$name $clock" $mean
    lappend rows [list $name $clock [llength $pins] $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }

  # partitions against the top
  foreach partition $balance_partitions {
    if {![dict exists $means "top clk"] || ![dict exists $means "$partition clk"]} {
      balance_fail "$partition: no mean to hold to the top's"
      continue
    }
    set offset [expr {[dict get $means "$partition clk"] - [dict get $means "top clk"]}]
    set verdict [format "%s %+.1f ps from the top's mean, limit %s ps" $partition $offset $balance_limit]
    if {abs($offset) > $balance_limit} {
      balance_fail $verdict
    } else {
      balance_line "PASS balance $verdict"
    }
  }
}

# simple table, plain text and reStructuredText alike
set columns "%-16s %-9s %9s %9s %9s %9s %9s"
set rule [format $columns {*}[lmap width {16 9 9 9 9 9 9} {string repeat = $width}]]
set balance [open $balance_file w]
puts $balance "clock arrival at the register clock pins, scene $balance_scene, ps\n"
puts $balance $rule
puts $balance [format $columns group clock registers mean minimum maximum "from top"]
puts $balance $rule
foreach row $rows {
  lassign $row name clock count mean minimum maximum
  set offset {}
  if {$mean ne "" && "$name $clock" ne "top clk" && [dict exists $means "top clk"]} {
    set offset [format %+.1f [expr {$mean - [dict get $means "top clk"]}]]
  }
  foreach value {mean minimum maximum} {
    if {[set $value] ne ""} {
      set $value [format %.1f [set $value]]
    }
  }
  puts $balance [format $columns $name $clock $count $mean $minimum $maximum $offset]
}
puts $balance $rule\n
puts $balance [join $balance_lines \n]
close $balance
