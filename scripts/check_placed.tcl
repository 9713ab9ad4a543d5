set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_db $::env(DB)
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

set faults 0
proc fault {text} {
  puts "fault: $text"
  incr ::faults
}

# constraints
read_sdc $::env(SDC)
puts "check_setup:"
check_setup -verbose

# macros inside the core, apart, placed and on the manufacturing grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro [$inst getName] reaches out of the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![$net isSpecial]} {
    fault "supply net [$net getName] has no grid"
  }
}

puts "faults: $faults"
