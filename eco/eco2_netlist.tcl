# ECO 2 netlist change on the routed 1.1 top: reset entry of the L2 link and STATUS at the end
# of a job after a register reset (specification, section "ECO 2: L2 reset entry and STATUS").
# Every name below that has no eco2_ prefix is a 1.1 instance or net. The script only adds
# cells and moves 1.1 pins to new nets. Flops have only QN, so their nets carry the
# complement of the register.

set ::eco_prefix eco2
set ::eco_base 1.1
source eco/eco_procs.tcl

# group A: the link's synchronized reset is off once the second synchronizer stage and the
# late distribution register are both high
set stage2_n [eco_qn_net {u_core_reset.stage2$_DFF_P_}]
set late_n [eco_qn_net {core_rst_late_n$_DFF_P_}]
eco_cell eco2_l2_sync_open NOR2x2_ASAP7_75t_R [list A $stage2_n B $late_n Y eco2_l2_sync_open]

# group B: each valid is gated with rst_n and the synchronized reset beside its pin, and a
# new buffer drives the port. rst_n meets a buffer at its pin, on the west edge, which
# drives the 125 um to the gates; the path from rst_n then has three cells.
proc port_driver {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco2: no driver on $port"
}

# a cell at a given place, x and y in database units, which the mean placement keeps
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_placed [$inst getName]
}

proc pin_box {port} {
  [lindex [[$::block findBTerm $port] getBPins] 0] getBBox
}

set reset_box [pin_box rst_n]
set repeater [eco_cell eco2_reset_buffer BUFx12f_ASAP7_75t_R {A rst_n Y eco2_reset_n}]
place_at $repeater [expr {[$reset_box xMax] + 2160}] [$reset_box yMin]

foreach {port name} {m_axi_arvalid arvalid m_axi_awvalid awvalid m_axi_wvalid wvalid} {
  set driver [port_driver $port]
  eco_move [$driver getName] Y eco2_${name}_buffered
  set box [pin_box $port]
  set gate [eco_cell eco2_${name}_gate AND3x1_ASAP7_75t_R [list A eco2_reset_n B eco2_${name}_buffered \
    C eco2_l2_sync_open Y eco2_${name}_gated]]
  place_at $gate [$box xMin] [expr {[$box yMax] + 4320}]
  set buffer [eco_cell eco2_${name}_port BUFx6f_ASAP7_75t_R [list A eco2_${name}_gated Y $port]]
  place_at $buffer [$box xMin] [expr {[$box yMax] + 2160}]
}

# group C: STATUS busy also holds while done_held is seen. busy is the OR2 _29017_ of
# busy_flag and busy_held, and STATUS.aborted's next state reads its complement at
# _29099_ B3; both take busy_held | done_held instead. busy_held's own hold multiplexer
# and its scan output keep the flop.
set busy_held_n [eco_qn_net {u_lite_cross.busy_held$_DFFE_PP_}]
set done_held_n [eco_qn_net {u_lite_cross.done_held$_SDFFE_PP0P_}]
eco_cell eco2_busy_or_done NAND2x1_ASAP7_75t_R [list A $busy_held_n B $done_held_n Y eco2_busy_or_done]
eco_move _29017_ B eco2_busy_or_done
eco_cell eco2_busy_or_done_n AND2x2_ASAP7_75t_R [list A $busy_held_n B $done_held_n Y eco2_busy_or_done_n]
eco_move _29099_ B3 eco2_busy_or_done_n

# group E: done_held also holds while the register file has not taken it. Its D is the
# inverse of the OA332 _47079_, whose pins A2 and A3 read job_done's complement; they read
# the complement of job_done | (done_held & !done_flag) instead, and the OA332's reset and
# enable terms stay as they are.
set job_done_n [eco_qn_net {u_tile.job_done$_SDFF_PP0_}]
set done_flag_n [eco_qn_net {u_regs.done_flag$_SDFFE_PP0P_}]
eco_cell eco2_done_flag INVx1_ASAP7_75t_R [list A $done_flag_n Y eco2_done_flag]
eco_cell eco2_done_hold OA21x2_ASAP7_75t_R [list A1 $done_held_n A2 eco2_done_flag B $job_done_n \
  Y eco2_done_or_hold_n]
eco_move _47079_ A2 eco2_done_or_hold_n
eco_move _47079_ A3 eco2_done_or_hold_n

# group D: ID 0x504C5303, bit 0 set again on a read of address 0x00 (the strobe that ECO 1
# uses for bit 1)
set flop {u_regs.s_axil_rdata[0]$_DFFE_PP_}
set old_d [eco_d_net $flop]
eco_move $flop D eco2_read_data0
eco_cell eco2_read_data_set0 AO21x1_ASAP7_75t_R [list A1 net58005 A2 _13189_ B $old_d Y eco2_read_data0]

eco_place_cells
