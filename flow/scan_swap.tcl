set block [ord::get_db_block]
set db [ord::get_db]

# shift enable from the port
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

proc terminal_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_terminal {inst name net} {
  if {$net ne "NULL"} {
    [$inst findITerm $name] connect $net
  }
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge has_qn drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set clock [terminal_net $inst CLK]
  set data [terminal_net $inst D]
  if {$has_qn eq "N"} {
    set output [terminal_net $inst QN]
  } else {
    set output [terminal_net $inst Q]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  connect_terminal $flop CLK $clock
  connect_terminal $flop D $data
  connect_terminal $flop SE $scan_enable

  # the twin has only QN: a flop with Q gets an inverter behind it
  if {$has_qn ne "N" && $output ne "NULL"} {
    set complement [odb::dbNet_create $block ${name}_qn]
    connect_terminal $flop QN $complement
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_inv]
    connect_terminal $inverter A $complement
    connect_terminal $inverter Y $output
    set output $complement
    incr inverted
  } else {
    connect_terminal $flop QN $output
  }

  # scan input loops back on the flop until the chains are stitched
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    connect_terminal $flop QN $output
  }
  connect_terminal $flop SI $output
  incr swapped
}
puts "scan swap: $swapped flops, $inverted with an output inverter"
