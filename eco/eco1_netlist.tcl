# ECO 1 netlist change on the routed 1.0 top: TILE_PITCH bits 19:4 (specification, section
# "ECO 1: TILE_PITCH bits 19:4"). Every name below that has no eco1_ prefix is a 1.0
# instance or net. The script only adds cells and moves 1.0 pins to new nets; no 1.0 cell
# is removed or resized. It leaves the new cells at the mean place of the pins they join,
# in ::eco_cells, and the 1.0 nets whose pins changed in ::eco_nets (procedures in eco_procs.tcl).

set ::eco_prefix eco1
set ::eco_base 1.0
source eco/eco_procs.tcl

# group A: job_pitch[19:16] in the register interface, on the clk_lite leaf of bit 15 and
# loaded as bit 15 is (_12289_ loads write_data, _12285_ holds, both with the reset in them)
set write_data_true {16 _12179_ 17 _12181_ 18 _12183_ 19 _12185_}
set scan_net _00149_
foreach bit {16 17 18 19} {
  set flop "u_regs.job_pitch\\\[$bit\\\]\$_SDFFE_PP0P_"
  eco_cell $flop SDFHx1_ASAP7_75t_R [list CLK clknet_leaf_8_u_clock_div_clk_div \
    D eco1_job_pitch_d$bit SE net62827 SI $scan_net QN eco1_job_pitch_qn$bit]
  eco_cell eco1_job_pitch_inv$bit INVx1_ASAP7_75t_R [list A eco1_job_pitch_qn$bit Y eco1_job_pitch$bit]
  eco_cell eco1_job_pitch_load$bit AO32x1_ASAP7_75t_R [list A1 _12289_ \
    A2 [dict get $write_data_true $bit] A3 [dict get $write_data_true $bit] \
    B1 eco1_job_pitch$bit B2 _12285_ Y eco1_job_pitch_d$bit]
  set scan_net eco1_job_pitch_qn$bit
}

# the chain goes on from bit 19 to what followed bit 15
eco_move {u_regs.job_base[14]$_SDFFE_PP0P_} SI $scan_net

# group B: row_pitch[15:12] in the AXI4 master, behind the row clock gate on the leaf of
# bit 11; net58607 is !busy (load the pitch) and net59937 busy (hold)
set scan_net _00097_
foreach bit {12 13 14 15} {
  set flop "u_tile.u_axi.row_pitch\\\[$bit\\\]\$_DFFE_PP_"
  eco_cell $flop SDFHx1_ASAP7_75t_R [list CLK clknet_leaf_0__09891_ \
    D eco1_row_pitch_d$bit SE net62826 SI $scan_net QN eco1_row_pitch_qn$bit]
  eco_cell eco1_row_pitch_inv$bit INVx1_ASAP7_75t_R [list A eco1_row_pitch_qn$bit Y eco1_row_pitch$bit]
  eco_cell eco1_row_pitch_load$bit AO32x1_ASAP7_75t_R [list A1 net58607 \
    A2 eco1_job_pitch[expr {$bit + 4}] A3 eco1_job_pitch[expr {$bit + 4}] \
    B1 eco1_row_pitch$bit B2 net59937 Y eco1_row_pitch_d$bit]
  set scan_net eco1_row_pitch_qn$bit
}
eco_move {u_tile.u_axi.next_row[24]$_DFF_P_} SI $scan_net

# group C: the 1.0 input d of next_row[35:12] is busy ? next_row + row_pitch[11:0] : base.
# The new step adds a = row_pitch[15:12] & busy at bit 12, which leaves base alone. Each
# bit of d is corrected by one XOR with a difference that comes from flops alone, because
# the 1.0 carry chain makes the upper bits of d arrive late.
set old {}
set qn {}
for {set bit 0} {$bit <= 35} {incr bit} {
  dict set qn $bit [eco_qn_net "u_tile.u_axi.next_row\[$bit\]\$_DFF_P_"]
}
set pitch_qn {}
for {set bit 0} {$bit <= 11} {incr bit} {
  dict set pitch_qn $bit [eco_qn_net "u_tile.u_axi.row_pitch\[$bit\]\$_DFFE_PP_"]
}
for {set bit 12} {$bit <= 15} {incr bit} {
  dict set pitch_qn $bit eco1_row_pitch_qn$bit
}
set busy_n [eco_qn_net {u_tile.busy$_SDFFE_PP0P_}]
for {set bit 12} {$bit <= 35} {incr bit} {
  set flop "u_tile.u_axi.next_row\[$bit\]\$_DFF_P_"
  dict set old $bit [eco_d_net $flop]
  eco_move $flop D eco1_row_sum$bit
}

# the 1.0 carry into bit 12, by lookahead in groups of four bits
for {set bit 0} {$bit <= 11} {incr bit} {
  eco_cell eco1_row_g$bit NOR2x1_ASAP7_75t_R [list A [dict get $qn $bit] B [dict get $pitch_qn $bit] \
    Y eco1_row_g$bit]
  eco_cell eco1_row_p$bit NAND2x1_ASAP7_75t_R [list A [dict get $qn $bit] B [dict get $pitch_qn $bit] \
    Y eco1_row_p$bit]
}
foreach group {0 1 2} {
  set low [expr {4 * $group}]
  lassign [list $low [expr {$low + 1}] [expr {$low + 2}] [expr {$low + 3}]] b0 b1 b2 b3
  eco_cell eco1_row_group${group}_g10 AO21x1_ASAP7_75t_R [list A1 eco1_row_p$b1 A2 eco1_row_g$b0 \
    B eco1_row_g$b1 Y eco1_row_group${group}_g10]
  eco_cell eco1_row_group${group}_p10 AND2x2_ASAP7_75t_R [list A eco1_row_p$b1 B eco1_row_p$b0 \
    Y eco1_row_group${group}_p10]
  eco_cell eco1_row_group${group}_g32 AO21x1_ASAP7_75t_R [list A1 eco1_row_p$b3 A2 eco1_row_g$b2 \
    B eco1_row_g$b3 Y eco1_row_group${group}_g32]
  eco_cell eco1_row_group${group}_p32 AND2x2_ASAP7_75t_R [list A eco1_row_p$b3 B eco1_row_p$b2 \
    Y eco1_row_group${group}_p32]
  eco_cell eco1_row_group${group}_g AO21x1_ASAP7_75t_R [list A1 eco1_row_group${group}_p32 \
    A2 eco1_row_group${group}_g10 B eco1_row_group${group}_g32 Y eco1_row_group${group}_g]
  if {$group > 0} {
    eco_cell eco1_row_group${group}_p AND2x2_ASAP7_75t_R [list A eco1_row_group${group}_p32 \
      B eco1_row_group${group}_p10 Y eco1_row_group${group}_p]
  }
}
eco_cell eco1_row_carry8 AO21x1_ASAP7_75t_R {A1 eco1_row_group1_p A2 eco1_row_group0_g
  B eco1_row_group1_g Y eco1_row_carry8}
eco_cell eco1_row_carry12 AO21x1_ASAP7_75t_R {A1 eco1_row_group2_p A2 eco1_row_carry8
  B eco1_row_group2_g Y eco1_row_carry12}
eco_cell eco1_row_carry12_inv INVx1_ASAP7_75t_R {A eco1_row_carry12 Y eco1_row_carry12_n}

# gated addend, and the 1.0 bits 15:12 (q + carry12) from the flops
foreach bit {12 13 14 15} {
  eco_cell eco1_row_addend$bit NOR2x1_ASAP7_75t_R [list A [dict get $pitch_qn $bit] B $busy_n \
    Y eco1_row_addend$bit]
  eco_cell eco1_row_q_inv$bit INVx1_ASAP7_75t_R [list A [dict get $qn $bit] Y eco1_row_q$bit]
}
eco_cell eco1_row_old_xor12 XOR2x2_ASAP7_75t_R {A eco1_row_q12 B eco1_row_carry12 Y eco1_row_old12}
set carry eco1_row_carry12
foreach bit {13 14 15} {
  set below [expr {$bit - 1}]
  eco_cell eco1_row_old_and$bit AND2x2_ASAP7_75t_R [list A eco1_row_q$below B $carry Y eco1_row_old_carry$bit]
  set carry eco1_row_old_carry$bit
  eco_cell eco1_row_old_xor$bit XOR2x2_ASAP7_75t_R [list A eco1_row_q$bit B $carry Y eco1_row_old$bit]
}

# bits 15:12 of the 1.0 value plus a: the difference is a ^ carry
eco_cell eco1_row_add_and13 AND2x2_ASAP7_75t_R {A eco1_row_old12 B eco1_row_addend12 Y eco1_row_add_carry13}
foreach bit {14 15} {
  set below [expr {$bit - 1}]
  eco_cell eco1_row_add_maj$bit MAJx2_ASAP7_75t_R [list A eco1_row_old$below B eco1_row_addend$below \
    C eco1_row_add_carry$below Y eco1_row_add_carry$bit]
}
foreach bit {13 14 15} {
  eco_cell eco1_row_diff_xor$bit XOR2x2_ASAP7_75t_R [list A eco1_row_addend$bit B eco1_row_add_carry$bit \
    Y eco1_row_diff$bit]
}
eco_cell eco1_row_sum_xor12 XOR2x2_ASAP7_75t_SL [list A [dict get $old 12] B eco1_row_addend12 Y eco1_row_sum12]
foreach bit {13 14 15} {
  eco_cell eco1_row_sum_xor$bit XOR2x2_ASAP7_75t_SL [list A [dict get $old $bit] B eco1_row_diff$bit \
    Y eco1_row_sum$bit]
}

# bits 35:16 take one increment when the new carry into bit 16 is 1 and the 1.0 one was 0:
# the generate of q[15:12] + a without the 1.0 carry into bit 12, and with it a propagate
# or generate unless q[15:12] was all ones
eco_cell eco1_row_generate_and12 AND2x2_ASAP7_75t_R {A eco1_row_q12 B eco1_row_addend12 Y eco1_row_generate12}
foreach bit {13 14 15} {
  eco_cell eco1_row_generate_maj$bit MAJx2_ASAP7_75t_R [list A eco1_row_q$bit B eco1_row_addend$bit \
    C eco1_row_generate[expr {$bit - 1}] Y eco1_row_generate$bit]
}
foreach bit {12 13 14 15} {
  eco_cell eco1_row_propagate_xnor$bit XNOR2x2_ASAP7_75t_R [list A [dict get $qn $bit] \
    B eco1_row_addend$bit Y eco1_row_propagate$bit]
}
eco_cell eco1_row_propagate_and AND4x1_ASAP7_75t_R {A eco1_row_propagate12 B eco1_row_propagate13
  C eco1_row_propagate14 D eco1_row_propagate15 Y eco1_row_propagate}
eco_cell eco1_row_q_low_or OR4x1_ASAP7_75t_R [list A [dict get $qn 12] B [dict get $qn 13] \
  C [dict get $qn 14] D [dict get $qn 15] Y eco1_row_q_low_clear]
eco_cell eco1_row_carry_or OR2x2_ASAP7_75t_R {A eco1_row_generate15 B eco1_row_propagate Y eco1_row_carry_any}
eco_cell eco1_row_carry_set_and AND2x2_ASAP7_75t_R {A eco1_row_carry_any B eco1_row_q_low_clear
  Y eco1_row_increment_carry}
eco_cell eco1_row_increment_aoi AOI22x1_ASAP7_75t_R {A1 eco1_row_carry12 A2 eco1_row_increment_carry
  B1 eco1_row_carry12_n B2 eco1_row_generate15 Y eco1_row_increment_weak}
eco_cell eco1_row_increment_buffer BUFx4_ASAP7_75t_R {A eco1_row_increment_weak Y eco1_row_increment_n}

# bit i flips on the increment when every q from 16 to i-1 is set: ORs of q_n in blocks of
# four bits, and of the blocks below
eco_cell eco1_row_sum_xnor16 XNOR2x2_ASAP7_75t_SL [list A [dict get $old 16] B eco1_row_increment_n \
  Y eco1_row_sum16]
foreach block_index {0 1 2 3 4} {
  set low [expr {16 + 4 * $block_index}]
  lassign [list [dict get $qn $low] [dict get $qn [expr {$low + 1}]] [dict get $qn [expr {$low + 2}]] \
    [dict get $qn [expr {$low + 3}]]] q0 q1 q2 q3
  eco_cell eco1_row_clear${block_index}_or2 OR2x2_ASAP7_75t_R [list A $q0 B $q1 Y eco1_row_clear${block_index}_low2]
  eco_cell eco1_row_clear${block_index}_or3 OR3x1_ASAP7_75t_R [list A $q0 B $q1 C $q2 \
    Y eco1_row_clear${block_index}_low3]
  if {$block_index < 4} {
    eco_cell eco1_row_clear${block_index}_or4 OR4x1_ASAP7_75t_R [list A $q0 B $q1 C $q2 D $q3 \
      Y eco1_row_clear${block_index}_all]
  }
}
eco_cell eco1_row_below2_or OR2x2_ASAP7_75t_R {A eco1_row_clear0_all B eco1_row_clear1_all Y eco1_row_below2}
eco_cell eco1_row_below3_or OR3x1_ASAP7_75t_R {A eco1_row_clear0_all B eco1_row_clear1_all
  C eco1_row_clear2_all Y eco1_row_below3}
eco_cell eco1_row_below4_or OR4x1_ASAP7_75t_R {A eco1_row_clear0_all B eco1_row_clear1_all
  C eco1_row_clear2_all D eco1_row_clear3_all Y eco1_row_below4}
set below {0 {} 1 eco1_row_clear0_all 2 eco1_row_below2 3 eco1_row_below3 4 eco1_row_below4}

for {set bit 17} {$bit <= 35} {incr bit} {
  set block_index [expr {($bit - 16) / 4}]
  set position [expr {($bit - 16) % 4}]
  set terms [list eco1_row_increment_n]
  if {$block_index > 0} {
    lappend terms [dict get $below $block_index]
  }
  switch $position {
    1 {lappend terms [dict get $qn [expr {$bit - 1}]]}
    2 {lappend terms eco1_row_clear${block_index}_low2}
    3 {lappend terms eco1_row_clear${block_index}_low3}
  }
  if {[llength $terms] == 2} {
    eco_cell eco1_row_flip_nor$bit NOR2x1_ASAP7_75t_R [list A [lindex $terms 0] B [lindex $terms 1] \
      Y eco1_row_flip$bit]
  } else {
    eco_cell eco1_row_flip_nor$bit NOR3x1_ASAP7_75t_R [list A [lindex $terms 0] B [lindex $terms 1] \
      C [lindex $terms 2] Y eco1_row_flip$bit]
  }
  eco_cell eco1_row_sum_xor$bit XOR2x2_ASAP7_75t_SL [list A [dict get $old $bit] B eco1_row_flip$bit \
    Y eco1_row_sum$bit]
}

# group D: read data. net58005 is the read strobe (read_open); _13165_, _13172_ and _13168_
# decode address 0x18 together, _13189_ decodes 0x00 (ID)
eco_cell eco1_read_pitch_decode AND3x1_ASAP7_75t_R {A _13165_ B _13172_ C _13168_ Y eco1_read_pitch_address}
eco_cell eco1_read_pitch_strobe AND2x2_ASAP7_75t_R {A net58005 B eco1_read_pitch_address Y eco1_read_pitch}
foreach bit {16 17 18 19} {
  set flop "u_regs.s_axil_rdata\[$bit\]\$_DFFE_PP_"
  set old_d [eco_d_net $flop]
  eco_move $flop D eco1_read_data$bit
  eco_cell eco1_read_data_or$bit AO21x1_ASAP7_75t_R [list A1 eco1_read_pitch A2 eco1_job_pitch$bit \
    B $old_d Y eco1_read_data$bit]
}

# ID 0x504C5302: bit 0 cleared and bit 1 set on a read of address 0x00
eco_cell eco1_read_id_strobe NAND2x1_ASAP7_75t_R {A net58005 B _13189_ Y eco1_read_id_n}
set flop {u_regs.s_axil_rdata[0]$_DFFE_PP_}
set old_d [eco_d_net $flop]
eco_move $flop D eco1_read_data0
eco_cell eco1_read_data_clear0 AND2x2_ASAP7_75t_R [list A $old_d B eco1_read_id_n Y eco1_read_data0]
set flop {u_regs.s_axil_rdata[1]$_DFFE_PP_}
set old_d [eco_d_net $flop]
eco_move $flop D eco1_read_data1
eco_cell eco1_read_data_set1 AO21x1_ASAP7_75t_R [list A1 net58005 A2 _13189_ B $old_d Y eco1_read_data1]

eco_place_cells
