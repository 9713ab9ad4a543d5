# ECO 4: the spare groups of the partition (specification, section "ECO 4: spare cells")

# one group: role, cell, and the tie that its inputs take (logic or flop; none for a tie)
set spare_mix {
  inv0      INVx1_ASAP7_75t_R   logic
  inv1      INVx1_ASAP7_75t_R   logic
  buf       BUFx4_ASAP7_75t_R   logic
  nand2     NAND2x1_ASAP7_75t_R logic
  nor2      NOR2x1_ASAP7_75t_R  logic
  and2      AND2x2_ASAP7_75t_R  logic
  aoi21     AOI21x1_ASAP7_75t_R logic
  oai21     OAI21x1_ASAP7_75t_R logic
  xor2      XOR2x2_ASAP7_75t_R  logic
  ao22      AO22x1_ASAP7_75t_R  logic
  flop0     SDFHx1_ASAP7_75t_R  flop
  flop1     SDFHx1_ASAP7_75t_R  flop
  tie_logic TIELOx1_ASAP7_75t_R none
  tie_flop  TIELOx1_ASAP7_75t_R none
  tie_high  TIEHIx1_ASAP7_75t_R none
}

# the tie cell that drives each class of inputs
set spare_tie_of {logic tie_logic flop tie_flop}

# every flop within this Manhattan distance of a complete group's centre, in um
set spare_reach 25.0

# the flops that the reach counts, by cell
set spare_flop_masters {SDF* DFF*}

# candidate centres on this grid, in um; a group is laid in a window of this half width and
# half height around its centre, which must have this share of its rows free. The window is
# narrow enough for the columns between the banks' halos and their pin channels.
set spare_grid 0.54
set spare_window {1.08 2.16}
set spare_free_share 1.5

# keep-outs, in um: the macros' halo (their pin channels are placement blockages), the edges
# with pins, where the port buffers of both levels stand within 7.56 um, and bins of one strap
# pitch whose cells cover more than the limit of their sites
set spare_macro_keepout 1.08
set spare_pin_edges {north}
set spare_pin_edge_keepout 8.64
set spare_bin 5.4
set spare_bin_limit 0.70

# boxes of the level where no group goes, besides the macros: none in the partition
proc spare_keepout_boxes {die} {
  return {}
}
