# ECO 3 netlist change on the routed 1.2 top: reset entry of the shader port and the register
# link, and STATUS.error held for the register file (specification, section "ECO 3: shader
# port and register link reset entry"). Every name below that has no eco3_ prefix is a 1.2
# instance or net. Flops have only QN, so their nets carry the complement of the register.

set ::eco_prefix eco3
set ::eco_base 1.2
source eco/eco_procs.tcl

proc port_driver {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco3: no driver on $port"
}

# a port's driver drives a new net, and the 1.2 loads on the port net follow it there
proc split_port {port name} {
  set net [[$::block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
  }
  eco_move [[port_driver $port] getName] Y $name
  foreach {inst pin} $loads {
    eco_move $inst $pin $name
  }
}

# a cell beside a port's pin, offset into the core, which the mean placement keeps
proc place_beside {inst port offset} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  if {[$box xMin] == 0} {
    $inst setLocation [expr {[$box xMax] + $offset}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {[$box yMax] + $offset}]
  }
  $inst setPlacementStatus PLACED
  lappend ::eco_placed [$inst getName]
}

# gate, then the port's driver, beside the pin
proc gate_port {port name master pins {driver BUFx6f_ASAP7_75t_R}} {
  set gate [eco_cell eco3_${name}_gate $master [concat $pins [list Y eco3_${name}_gated]]]
  place_beside $gate $port 4320
  set buffer [eco_cell eco3_${name}_port $driver [list A eco3_${name}_gated Y $port]]
  place_beside $buffer $port 2160
}

# group A: shader port. The ready and the response valid are gated with rst_n and the
# synchronized core reset at their pins, as ECO 2 gates the L2 valids; a NOR2 of the reset
# registers of its own sits between them and the west edge, and ECO 2's buffer at the rst_n
# pin gains the two gates as loads. The core's accept and pop logic keep the registers.
set stage2_n [eco_qn_net {u_core_reset.stage2$_DFF_P_}]
set late_n [eco_qn_net {core_rst_late_n$_DFF_P_}]
eco_cell eco3_core_sync_open NOR2x2_ASAP7_75t_R [list A $stage2_n B $late_n Y eco3_core_sync_open]
foreach {port name} {sh_req_ready ready sh_rsp_valid rsp_valid} {
  split_port $port eco3_$name
  gate_port $port $name AND3x1_ASAP7_75t_R [list A eco2_net_reset_n B eco3_$name C eco3_core_sync_open]
}

# group B: register link. Beside each pin on the south edge an AND2 joins the port's own
# signal and the register reset synchronizer's second stage, a NAND2 joins that and the
# buffered pin, and an inverter drives the port. The pin has 93 ps to the port, and a buffer,
# one gate and the driver take about 70 of them at SS, so the buffer is wide and the gate and
# driver are sized to its load. The second stage comes with test_mode in a shared NOR2, which
# holds the outputs low in scan test. s_axil_wready keeps its 1.2 buffer _47205_ of the write
# ready ahead of its gates.
set lite_stage2_n [eco_qn_net {u_lite_reset.stage2$_DFF_P_}]
eco_cell eco3_lite_sync_open NOR2x1_ASAP7_75t_R [list A $lite_stage2_n B test_mode Y eco3_lite_sync_open]
set repeater [eco_cell eco3_lite_reset_buffer BUFx12f_ASAP7_75t_R {A axil_rst_n Y eco3_lite_reset_n}]
place_beside $repeater axil_rst_n 2160
foreach {port name} {s_axil_awready awready s_axil_wready wready s_axil_arready arready s_axil_rvalid rvalid
    s_axil_bvalid bvalid} {
  split_port $port eco3_$name
  set open [eco_cell eco3_${name}_open AND2x2_ASAP7_75t_R \
    [list A eco3_$name B eco3_lite_sync_open Y eco3_${name}_open]]
  place_beside $open $port 6480
  gate_port $port $name NAND2x1p5_ASAP7_75t_R [list A eco3_lite_reset_n B eco3_${name}_open] INVx4_ASAP7_75t_R
}

# group C: error_held also holds while the register file has not taken done. The AO21
# _30944_ reads job_error's complement at A1; it reads the complement of
# job_error | (error_held & done_flag') instead, with ECO 2's done_flag inverter
set error_held_n [eco_qn_net {u_lite_cross.error_held$_SDFFE_PP0P_}]
set job_error_n [eco_qn_net {u_tile.u_axi.error$_SDFF_PP0_}]
eco_cell eco3_error_hold OA21x2_ASAP7_75t_R [list A1 $error_held_n A2 eco2_net_done_flag B $job_error_n \
  Y eco3_error_or_hold_n]
eco_move _30944_ A1 eco3_error_or_hold_n

# group D: ID 0x504C5304. Bit 0 takes ECO 1's cleared value again and bit 1 its 1.0 value,
# which leaves the set gates of ECO 1 and ECO 2 without loads; a new AO21 sets bit 2 on a
# read of address 0x00, with the read strobe net58005 and the decode _13189_
eco_move {u_regs.s_axil_rdata[0]$_DFFE_PP_} D eco1_net_read_data0
eco_remove eco2_read_data_set0
set bit1_d [[[$block findInst eco1_read_data_set1] findITerm B] getNet]
eco_move {u_regs.s_axil_rdata[1]$_DFFE_PP_} D [$bit1_d getName]
eco_remove eco1_read_data_set1
set flop {u_regs.s_axil_rdata[2]$_DFFE_PP_}
set old_d [eco_d_net $flop]
eco_move $flop D eco3_read_data2
eco_cell eco3_read_data_set2 AO21x1_ASAP7_75t_R [list A1 net58005 A2 _13189_ B $old_d Y eco3_read_data2]

eco_place_cells
puts "eco3: [llength $::eco_removed] cells removed: $::eco_removed"
