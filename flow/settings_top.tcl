# inputs and results
set design pls_top
set netlist [setting NETLIST build/pls_top/synth/pls_top.v]
set constraints [setting SDC constraints/pls_top_func.sdc]
set results [setting RESULTS build/pnr/pls_top]
set partition_views [setting PARTITION_VIEWS build/pnr/pls_part/abstract]

# kit and partition views
set threshold_flavors {R L SL}
set partition_master pls_part
set regfile_master fakeregfile_128x64
set macro_lefs [list $platform/lef/$regfile_master.lef $partition_views/$partition_master.lef]
proc macro_libs {corner} {
  list $::lib_dir/$::regfile_master.lib $::partition_views/${::partition_master}_$corner.lib
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# repair must not bring back plain flops, which would leave the scan chains
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*}

# the kit's delay cells are freed from the bar on weak cells, so that hold repair pads a
# port input with one cell in place of four buffers
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# floorplan
set aspect_ratio 1.5
set core_margin 2.16
set site_width 0.054
set macro_y_grid 2.16
set x_grid 0.864
set y_grid 4.32
set strip_width 20.0
set partition_channel 2.16
set partition_halo 1.08
set band_track_share 0.6
set band_layers {M4 M6}
set regfile_halo 1.08
set regfile_pin_channel 4.32
set regfile_orientation R0
set tap_distance 25

# partitions and their orientation, found by instance name
set partition_orientation {u_part0 MX u_part1 R0 u_part2 R0 u_part3 R0}

# pins
set west_layers {M4 M6}
set south_layer M7
set pin_end_margin 4.32
set west_middle {clk rst_n}
# handshakes and burst controls first, over the rows at the west end, buses and test pins further east
set south_order {m_axi_*valid m_axi_*ready m_axi_*last m_axi_*id* m_axi_*resp* m_axi_*len* m_axi_*size*
  m_axi_*burst* m_axi_wstrb* s_axil_*valid s_axil_*ready s_axil_*resp* axil_clk axil_rst_n s_axil_* scan_in* scan_out*
  scan_en test_mode m_axi_*}

# power grid
set rail_layers {M1 M2}
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.096 pitch 5.4 offset 1.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set strap_staging {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 2.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set supply_top_layer M9
set supply_voltage 0.63
set partition_power_report $partition_views/../reports/power.rpt

# the platform leaves M8 and M9 without resistance
set extra_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# placement
# spreading leaves the netlist alone: at the top its own buffering left 2,300 more cells and
# 100 ps less slack than repair after spreading
set spreading_resize_overflow 0
set place_density 0.55
set cell_padding 1
set setup_repair 1

# the L2 handshakes reach the store queue's counters through a ripple carry, which closes only
# when repair may rebuild the logic
set setup_repair_keeps_logic 0

# scan: the top's own chains, scan_in[7:0] and scan_out[7:0] belong to the partitions
set scan_chains {8 9 10 11}

# port buffers and clock tree, LVT buffers estimated on M5
set port_buffer BUFx2_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 20
set clock_cluster_diameter 40
# the aim leaves 10 ps of the 60 ps limit at the clock pins for routing and the typical corner
set clock_max_slew 50

# repair behind the tree, in every mode, in ps
set modes {func shift capture}
set fast_corner FF
set hold_margin 10

# sign-off's extraction read 11% more slew than the router's on an inverter tree of setup
# repair, so repair keeps 15% of each slew limit in hand
set slew_margin 15

# on the global routes hold is repaired to part of its margin, and the extracted wires
# decide where the rest is needed
set global_route_hold_margin 5
set setup_margin 5

# routing and finish
# every flavour's fillers, since a gap takes the implant of its neighbours
set filler_masters {}
foreach vt $threshold_flavors {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${kind}_ASAP7_75t_$vt
  }
}
set route_end_iteration 64
