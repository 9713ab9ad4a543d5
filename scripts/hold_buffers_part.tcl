source flow/common.tcl
set stage [setting STAGE final]
set table [setting HOLD_TABLE $results/reports/hold_buffers_$corner.tsv]
read_db $results/$stage.odb
set block [ord::get_db_block]

# one scene a mode, defined first so that every scene gets the parasitics
set modes {func shift capture}
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries
}

proc read_parasitics {} {
  if {$::stage eq "final"} {
    read_spef $::results/final.spef
  } else {
    set_wire_values
    estimate_parasitics -placement
  }
}

# The parasitics are read before the constraints, so that the port budgets count from the mean
# clock arrival on the extracted tree, and again after them, because a load that the
# constraints set is timed wrongly until then.
set ::clock_tree_built 1
read_parasitics
foreach mode $modes {
  read_sdc -mode $mode [string map [list _func _$mode] $constraints]
}
read_parasitics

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

# clock branch of a register: the clock gate or divider above its leaf, or the root
proc branch_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return none
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[$net getName] eq "clk"} {
      return root
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return root
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gated
    }
    if {![string match BUF* [$master getName]]} {
      return divided
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return none
}

proc port_group {name} {
  foreach prefix {rq_ rs_ tc_ tr_ tile_ scan_in scan_out scan_en test_mode rst_n} {
    if {[string match $prefix* $name]} {
      return [string trimright $prefix _]
    }
  }
  return other
}

# kind of a path's start or end pin
proc pin_kind {pin side} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port [port_group $name]"
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [[$inst getMaster] getName]
  if {$master eq $::sram_master} {
    return macro
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  set branch [branch_of $inst]
  if {$side eq "end" && [get_property $pin lib_pin_name] eq "SI"} {
    return "register SI $branch"
  }
  return "register $branch"
}

# chains of hold buffers, from the first of each to the pins that it serves
set heads {}
foreach inst [$block getInsts] {
  if {![hold_buffer? $inst]} {
    continue
  }
  set driver [driver_iterm [[$inst findITerm A] getNet]]
  if {$driver eq "NULL" || ![hold_buffer? [$driver getInst]]} {
    lappend heads $inst
  }
}

proc chain_size {inst} {
  set size 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [hold_buffer? $load]} {
      incr size [chain_size $load]
    }
  }
  return $size
}

# The table is written under another name and renamed at the end, so that a session that
# stops half way leaves no table for make to take as finished.
set out [open $table.partial w]
puts $out "head\tbuffers\tscene\tslack\tdelay\tcapture\tstart\tend\tstart_kind\tend_kind"
set total 0
foreach head $heads {
  set size [chain_size $head]
  incr total $size
  set worst ""
  foreach mode $modes {
    set ends [find_timing_paths -path_delay min -through [get_pins [$head getName]/A] -scenes $mode \
      -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [lindex $worst 1]} {
        set worst [list $mode [$end slack] $end]
      }
    }
  }
  if {$worst eq ""} {
    puts $out [join [list [$head getName] $size none {} {} {} {} {} unconstrained unconstrained] \t]
    continue
  }
  lassign $worst mode slack end

  # delay of the chain on that path, from the first buffer's input to the last one's output
  set first ""
  set last ""
  foreach point [get_property $end points] {
    if {[string match hold* [get_full_name [get_property $point pin]]]} {
      if {$first eq ""} {
        set first [get_property $point arrival]
      }
      set last [get_property $point arrival]
    }
  }
  set delay [expr {$first eq "" ? 0.0 : $last - $first}]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  puts $out [join [list [$head getName] $size $mode [format %.1f [expr {$slack * 1e12}]] [format %.1f $delay] \
    [format %.1f [expr {[$end target_clk_delay] * 1e12}]] \
    [get_full_name $start_pin] [get_full_name $end_pin] [pin_kind $start_pin start] [pin_kind $end_pin end]] \t]
}
close $out
file rename -force $table.partial $table
puts "hold buffers: $total in [llength $heads] chains, table $table"
