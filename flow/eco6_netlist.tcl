# ECO 6, first session: the joins of the plan made on the released routed top. Each line of
# JOINS moves one pin to a net; spare inputs leave their tie nets and outputs leave nothing, so
# no cell is added, moved, resized or removed. Every net whose pins change is listed for routing.
source flow/common.tcl
source flow/eco6_wires.tcl
set release [setting RELEASE build/pnr/pls_top_eco5]
read_db $release/final.odb
set block [ord::get_db_block]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco6: no instance $name"
  }
  return $inst
}

proc find_net {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# the joins
set changed {}
set cells {}
set joins [open [setting JOINS $results/eco6_joins.tsv]]
gets $joins
while {[gets $joins line] >= 0} {
  lassign [split $line \t] change step name pin net_name
  if {$step ne "move"} {
    error "eco6: unknown step $step"
  }
  set inst [find_instance $block $name]
  dict set cells [$inst getName] [[$inst getMaster] getName]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco6: $name has no pin $pin"
  }
  # a spare and its tie net are dont_touch; the mark is lifted for the move and set again
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $change
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set net [find_net $block $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  $inst setDoNotTouch $touch
  dict set changed [$net getName] $change
  puts "eco6: $change $name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}
close $joins

set listing [open $results/reports/eco6_nets.txt w]
dict for {name change} $changed {
  puts $listing "$name\t$change"
}
close $listing
puts "eco6: [dict size $changed] nets change their pins"
report_changed_wires $block $results/reports/eco6_wires_before.tsv

set listing [open $results/reports/eco6_cells.txt w]
dict for {name master} $cells {
  puts $listing "$name\t$master"
}
close $listing

write_verilog -remove_cells [concat $filler_masters $tap_master] $results/final.v
write_def $results/eco6_netlist.def
