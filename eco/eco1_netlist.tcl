# ECO 1 netlist change on the routed 1.0 top: TILE_PITCH bits 19:4 (specification, section
# "ECO 1: TILE_PITCH bits 19:4"). Every name below that has no eco1_ prefix is a 1.0
# instance or net. The script only adds cells and moves 1.0 pins to new nets; no 1.0 cell
# is removed or resized. It leaves the new cells at the mean place of the pins they join,
# in ::eco1_cells, and the 1.0 nets whose pins changed in ::eco1_nets.

set block [ord::get_db_block]
set ::eco1_cells {}
set ::eco1_nets {}

# new nets are named eco1_net_*, apart from the cells, since a netlist may not give a net
# and a cell one name
proc eco1_net {name} {
  if {[string range $name 0 4] eq "eco1_"} {
    set name eco1_net_[string range $name 5 end]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {[string range $name 0 4] ne "eco1_"} {
      error "eco1: no 1.0 net $name"
    }
    set net [odb::dbNet_create $::block $name]
  } elseif {[string range $name 0 4] ne "eco1_" && $name ni $::eco1_nets} {
    lappend ::eco1_nets $name
  }
  return $net
}

proc eco1_cell {name master pins} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco1_net $net]
  }
  lappend ::eco1_cells $name
  return $inst
}

# a 1.0 pin leaves its net for another
proc eco1_move {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] ni $::eco1_nets} {
    lappend ::eco1_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect [eco1_net $net]
}

proc eco1_d_net {inst_name} {
  [[[$::block findInst $inst_name] findITerm D] getNet] getName
}

# group A: job_pitch[19:16] in the register interface, on the clk_lite leaf of bit 15 and
# loaded as bit 15 is (_12289_ loads write_data, _12285_ holds, both with the reset in them)
set write_data_true {16 _12179_ 17 _12181_ 18 _12183_ 19 _12185_}
set scan_net _00149_
foreach bit {16 17 18 19} {
  set flop "u_regs.job_pitch\\\[$bit\\\]\$_SDFFE_PP0P_"
  eco1_cell $flop SDFHx1_ASAP7_75t_R [list CLK clknet_leaf_8_u_clock_div_clk_div \
    D eco1_job_pitch_d$bit SE net62827 SI $scan_net QN eco1_job_pitch_qn$bit]
  eco1_cell eco1_job_pitch_inv$bit INVx1_ASAP7_75t_R [list A eco1_job_pitch_qn$bit Y eco1_job_pitch$bit]
  eco1_cell eco1_job_pitch_load$bit AO32x1_ASAP7_75t_R [list A1 _12289_ \
    A2 [dict get $write_data_true $bit] A3 [dict get $write_data_true $bit] \
    B1 eco1_job_pitch$bit B2 _12285_ Y eco1_job_pitch_d$bit]
  set scan_net eco1_job_pitch_qn$bit
}

# the chain goes on from bit 19 to what followed bit 15
eco1_move {u_regs.job_base[14]$_SDFFE_PP0P_} SI $scan_net

# group B: row_pitch[15:12] in the AXI4 master, behind the row clock gate on the leaf of
# bit 11; net58607 is !busy (load the pitch) and net59937 busy (hold)
set scan_net _00097_
foreach bit {12 13 14 15} {
  set flop "u_tile.u_axi.row_pitch\\\[$bit\\\]\$_DFFE_PP_"
  eco1_cell $flop SDFHx1_ASAP7_75t_R [list CLK clknet_leaf_0__09891_ \
    D eco1_row_pitch_d$bit SE net62826 SI $scan_net QN eco1_row_pitch_qn$bit]
  eco1_cell eco1_row_pitch_inv$bit INVx1_ASAP7_75t_R [list A eco1_row_pitch_qn$bit Y eco1_row_pitch$bit]
  eco1_cell eco1_row_pitch_load$bit AO32x1_ASAP7_75t_R [list A1 net58607 \
    A2 eco1_job_pitch[expr {$bit + 4}] A3 eco1_job_pitch[expr {$bit + 4}] \
    B1 eco1_row_pitch$bit B2 net59937 Y eco1_row_pitch_d$bit]
  set scan_net eco1_row_pitch_qn$bit
}
eco1_move {u_tile.u_axi.next_row[24]$_DFF_P_} SI $scan_net

# group C: the 1.0 input d of next_row[35:12] is busy ? next_row + row_pitch[11:0] : base.
# The new step adds a = row_pitch[15:12] & busy at bit 12, which leaves base alone. Each
# bit of d is corrected by one XOR with a difference that comes from flops alone, because
# the 1.0 carry chain makes the upper bits of d arrive late.
proc eco1_qn_net {inst_name} {
  [[[$::block findInst $inst_name] findITerm QN] getNet] getName
}

set old {}
set qn {}
for {set bit 0} {$bit <= 35} {incr bit} {
  dict set qn $bit [eco1_qn_net "u_tile.u_axi.next_row\[$bit\]\$_DFF_P_"]
}
set pitch_qn {}
for {set bit 0} {$bit <= 11} {incr bit} {
  dict set pitch_qn $bit [eco1_qn_net "u_tile.u_axi.row_pitch\[$bit\]\$_DFFE_PP_"]
}
for {set bit 12} {$bit <= 15} {incr bit} {
  dict set pitch_qn $bit eco1_row_pitch_qn$bit
}
set busy_n [eco1_qn_net {u_tile.busy$_SDFFE_PP0P_}]
for {set bit 12} {$bit <= 35} {incr bit} {
  set flop "u_tile.u_axi.next_row\[$bit\]\$_DFF_P_"
  dict set old $bit [eco1_d_net $flop]
  eco1_move $flop D eco1_row_sum$bit
}

# the 1.0 carry into bit 12, by lookahead in groups of four bits
for {set bit 0} {$bit <= 11} {incr bit} {
  eco1_cell eco1_row_g$bit NOR2x1_ASAP7_75t_R [list A [dict get $qn $bit] B [dict get $pitch_qn $bit] \
    Y eco1_row_g$bit]
  eco1_cell eco1_row_p$bit NAND2x1_ASAP7_75t_R [list A [dict get $qn $bit] B [dict get $pitch_qn $bit] \
    Y eco1_row_p$bit]
}
foreach group {0 1 2} {
  set low [expr {4 * $group}]
  lassign [list $low [expr {$low + 1}] [expr {$low + 2}] [expr {$low + 3}]] b0 b1 b2 b3
  eco1_cell eco1_row_group${group}_g10 AO21x1_ASAP7_75t_R [list A1 eco1_row_p$b1 A2 eco1_row_g$b0 \
    B eco1_row_g$b1 Y eco1_row_group${group}_g10]
  eco1_cell eco1_row_group${group}_p10 AND2x2_ASAP7_75t_R [list A eco1_row_p$b1 B eco1_row_p$b0 \
    Y eco1_row_group${group}_p10]
  eco1_cell eco1_row_group${group}_g32 AO21x1_ASAP7_75t_R [list A1 eco1_row_p$b3 A2 eco1_row_g$b2 \
    B eco1_row_g$b3 Y eco1_row_group${group}_g32]
  eco1_cell eco1_row_group${group}_p32 AND2x2_ASAP7_75t_R [list A eco1_row_p$b3 B eco1_row_p$b2 \
    Y eco1_row_group${group}_p32]
  eco1_cell eco1_row_group${group}_g AO21x1_ASAP7_75t_R [list A1 eco1_row_group${group}_p32 \
    A2 eco1_row_group${group}_g10 B eco1_row_group${group}_g32 Y eco1_row_group${group}_g]
  if {$group > 0} {
    eco1_cell eco1_row_group${group}_p AND2x2_ASAP7_75t_R [list A eco1_row_group${group}_p32 \
      B eco1_row_group${group}_p10 Y eco1_row_group${group}_p]
  }
}
eco1_cell eco1_row_carry8 AO21x1_ASAP7_75t_R {A1 eco1_row_group1_p A2 eco1_row_group0_g
  B eco1_row_group1_g Y eco1_row_carry8}
eco1_cell eco1_row_carry12 AO21x1_ASAP7_75t_R {A1 eco1_row_group2_p A2 eco1_row_carry8
  B eco1_row_group2_g Y eco1_row_carry12}
eco1_cell eco1_row_carry12_inv INVx1_ASAP7_75t_R {A eco1_row_carry12 Y eco1_row_carry12_n}

# gated addend, and the 1.0 bits 15:12 (q + carry12) from the flops
foreach bit {12 13 14 15} {
  eco1_cell eco1_row_addend$bit NOR2x1_ASAP7_75t_R [list A [dict get $pitch_qn $bit] B $busy_n \
    Y eco1_row_addend$bit]
  eco1_cell eco1_row_q_inv$bit INVx1_ASAP7_75t_R [list A [dict get $qn $bit] Y eco1_row_q$bit]
}
eco1_cell eco1_row_old_xor12 XOR2x2_ASAP7_75t_R {A eco1_row_q12 B eco1_row_carry12 Y eco1_row_old12}
set carry eco1_row_carry12
foreach bit {13 14 15} {
  set below [expr {$bit - 1}]
  eco1_cell eco1_row_old_and$bit AND2x2_ASAP7_75t_R [list A eco1_row_q$below B $carry Y eco1_row_old_carry$bit]
  set carry eco1_row_old_carry$bit
  eco1_cell eco1_row_old_xor$bit XOR2x2_ASAP7_75t_R [list A eco1_row_q$bit B $carry Y eco1_row_old$bit]
}

# bits 15:12 of the 1.0 value plus a: the difference is a ^ carry
eco1_cell eco1_row_add_and13 AND2x2_ASAP7_75t_R {A eco1_row_old12 B eco1_row_addend12 Y eco1_row_add_carry13}
foreach bit {14 15} {
  set below [expr {$bit - 1}]
  eco1_cell eco1_row_add_maj$bit MAJx2_ASAP7_75t_R [list A eco1_row_old$below B eco1_row_addend$below \
    C eco1_row_add_carry$below Y eco1_row_add_carry$bit]
}
foreach bit {13 14 15} {
  eco1_cell eco1_row_diff_xor$bit XOR2x2_ASAP7_75t_R [list A eco1_row_addend$bit B eco1_row_add_carry$bit \
    Y eco1_row_diff$bit]
}
eco1_cell eco1_row_sum_xor12 XOR2x2_ASAP7_75t_SL [list A [dict get $old 12] B eco1_row_addend12 Y eco1_row_sum12]
foreach bit {13 14 15} {
  eco1_cell eco1_row_sum_xor$bit XOR2x2_ASAP7_75t_SL [list A [dict get $old $bit] B eco1_row_diff$bit \
    Y eco1_row_sum$bit]
}

# bits 35:16 take one increment when the new carry into bit 16 is 1 and the 1.0 one was 0:
# the generate of q[15:12] + a without the 1.0 carry into bit 12, and with it a propagate
# or generate unless q[15:12] was all ones
eco1_cell eco1_row_generate_and12 AND2x2_ASAP7_75t_R {A eco1_row_q12 B eco1_row_addend12 Y eco1_row_generate12}
foreach bit {13 14 15} {
  eco1_cell eco1_row_generate_maj$bit MAJx2_ASAP7_75t_R [list A eco1_row_q$bit B eco1_row_addend$bit \
    C eco1_row_generate[expr {$bit - 1}] Y eco1_row_generate$bit]
}
foreach bit {12 13 14 15} {
  eco1_cell eco1_row_propagate_xnor$bit XNOR2x2_ASAP7_75t_R [list A [dict get $qn $bit] \
    B eco1_row_addend$bit Y eco1_row_propagate$bit]
}
eco1_cell eco1_row_propagate_and AND4x1_ASAP7_75t_R {A eco1_row_propagate12 B eco1_row_propagate13
  C eco1_row_propagate14 D eco1_row_propagate15 Y eco1_row_propagate}
eco1_cell eco1_row_q_low_or OR4x1_ASAP7_75t_R [list A [dict get $qn 12] B [dict get $qn 13] \
  C [dict get $qn 14] D [dict get $qn 15] Y eco1_row_q_low_clear]
eco1_cell eco1_row_carry_or OR2x2_ASAP7_75t_R {A eco1_row_generate15 B eco1_row_propagate Y eco1_row_carry_any}
eco1_cell eco1_row_carry_set_and AND2x2_ASAP7_75t_R {A eco1_row_carry_any B eco1_row_q_low_clear
  Y eco1_row_increment_carry}
eco1_cell eco1_row_increment_aoi AOI22x1_ASAP7_75t_R {A1 eco1_row_carry12 A2 eco1_row_increment_carry
  B1 eco1_row_carry12_n B2 eco1_row_generate15 Y eco1_row_increment_weak}
eco1_cell eco1_row_increment_buffer BUFx4_ASAP7_75t_R {A eco1_row_increment_weak Y eco1_row_increment_n}

# bit i flips on the increment when every q from 16 to i-1 is set: ORs of q_n in blocks of
# four bits, and of the blocks below
eco1_cell eco1_row_sum_xnor16 XNOR2x2_ASAP7_75t_SL [list A [dict get $old 16] B eco1_row_increment_n \
  Y eco1_row_sum16]
foreach block_index {0 1 2 3 4} {
  set low [expr {16 + 4 * $block_index}]
  lassign [list [dict get $qn $low] [dict get $qn [expr {$low + 1}]] [dict get $qn [expr {$low + 2}]] \
    [dict get $qn [expr {$low + 3}]]] q0 q1 q2 q3
  eco1_cell eco1_row_clear${block_index}_or2 OR2x2_ASAP7_75t_R [list A $q0 B $q1 Y eco1_row_clear${block_index}_low2]
  eco1_cell eco1_row_clear${block_index}_or3 OR3x1_ASAP7_75t_R [list A $q0 B $q1 C $q2 \
    Y eco1_row_clear${block_index}_low3]
  if {$block_index < 4} {
    eco1_cell eco1_row_clear${block_index}_or4 OR4x1_ASAP7_75t_R [list A $q0 B $q1 C $q2 D $q3 \
      Y eco1_row_clear${block_index}_all]
  }
}
eco1_cell eco1_row_below2_or OR2x2_ASAP7_75t_R {A eco1_row_clear0_all B eco1_row_clear1_all Y eco1_row_below2}
eco1_cell eco1_row_below3_or OR3x1_ASAP7_75t_R {A eco1_row_clear0_all B eco1_row_clear1_all
  C eco1_row_clear2_all Y eco1_row_below3}
eco1_cell eco1_row_below4_or OR4x1_ASAP7_75t_R {A eco1_row_clear0_all B eco1_row_clear1_all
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
    eco1_cell eco1_row_flip_nor$bit NOR2x1_ASAP7_75t_R [list A [lindex $terms 0] B [lindex $terms 1] \
      Y eco1_row_flip$bit]
  } else {
    eco1_cell eco1_row_flip_nor$bit NOR3x1_ASAP7_75t_R [list A [lindex $terms 0] B [lindex $terms 1] \
      C [lindex $terms 2] Y eco1_row_flip$bit]
  }
  eco1_cell eco1_row_sum_xor$bit XOR2x2_ASAP7_75t_SL [list A [dict get $old $bit] B eco1_row_flip$bit \
    Y eco1_row_sum$bit]
}

# group D: read data. net58005 is the read strobe (read_open); _13165_, _13172_ and _13168_
# decode address 0x18 together, _13189_ decodes 0x00 (ID)
eco1_cell eco1_read_pitch_decode AND3x1_ASAP7_75t_R {A _13165_ B _13172_ C _13168_ Y eco1_read_pitch_address}
eco1_cell eco1_read_pitch_strobe AND2x2_ASAP7_75t_R {A net58005 B eco1_read_pitch_address Y eco1_read_pitch}
foreach bit {16 17 18 19} {
  set flop "u_regs.s_axil_rdata\[$bit\]\$_DFFE_PP_"
  set old_d [eco1_d_net $flop]
  eco1_move $flop D eco1_read_data$bit
  eco1_cell eco1_read_data_or$bit AO21x1_ASAP7_75t_R [list A1 eco1_read_pitch A2 eco1_job_pitch$bit \
    B $old_d Y eco1_read_data$bit]
}

# ID 0x504C5302: bit 0 cleared and bit 1 set on a read of address 0x00
eco1_cell eco1_read_id_strobe NAND2x1_ASAP7_75t_R {A net58005 B _13189_ Y eco1_read_id_n}
set flop {u_regs.s_axil_rdata[0]$_DFFE_PP_}
set old_d [eco1_d_net $flop]
eco1_move $flop D eco1_read_data0
eco1_cell eco1_read_data_clear0 AND2x2_ASAP7_75t_R [list A $old_d B eco1_read_id_n Y eco1_read_data0]
set flop {u_regs.s_axil_rdata[1]$_DFFE_PP_}
set old_d [eco1_d_net $flop]
eco1_move $flop D eco1_read_data1
eco1_cell eco1_read_data_set1 AO21x1_ASAP7_75t_R [list A1 net58005 A2 _13189_ B $old_d Y eco1_read_data1]

# first places: each new cell at the mean of the placed cells on its nets, clock and
# scan-enable trees left out, repeated so that cells joined only to new cells follow
proc eco1_mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getName] eq [$inst getName] || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

for {set round 0} {$round < 4} {incr round} {
  foreach name $::eco1_cells {
    eco1_mean_place [$block findInst $name]
  }
}
foreach name $::eco1_cells {
  if {![[$block findInst $name] isPlaced]} {
    error "eco1: $name has no placed neighbour"
  }
}
puts "eco1: [llength $::eco1_cells] cells added, [llength $::eco1_nets] 1.0 nets changed"
