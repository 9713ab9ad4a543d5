# inputs and results
set design pls_part
set netlist [setting NETLIST build/pls_part/synth/pls_part.v]
set constraints [setting SDC constraints/pls_part_func.sdc]
set results [setting RESULTS build/pnr/pls_part]

# kit
set threshold_flavors {R L SL}
set sram_master fakeram_256x64
set macro_lefs [list $platform/lef/$sram_master.lef]
proc macro_libs {corner} {
  list $::lib_dir/$::sram_master.lib
}
set extra_layer_resistance {}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# repair must not bring back plain flops, which would leave the scan chains
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*}

# floorplan
set utilization 0.54
set aspect_ratio 0.81
set core_margin 2.16
set x_grid 0.432
set y_grid 2.16
set sram_halo 1.08
set sram_pin_channel 4.32
set sram_orientation R0
set pin_edge north
set pin_layer M5
set pin_end_margin 2.0
set pin_order {rs_* rq_* clk rst_n test_mode scan_en scan_in* scan_out* tc_* tr_* tile_*}
set tap_distance 25

# power grid
set rail_layers {M1 M2}
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set power_pin_layer M6
set supply_top_layer M6
set supply_voltage 0.63

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# placement
# spreading leaves the netlist alone: at the top its own buffering left 2,300 more cells and
# 100 ps less slack than repair after spreading
set spreading_resize_overflow 0
set place_density 0.68
set cell_padding 1
set setup_repair 1
set setup_repair_keeps_logic 1

# port buffers and clock tree
set port_buffer BUFx2_ASAP7_75t_R
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 50
set repair_corners {SS FF}
set hold_margin 10

# routing and finish
# every flavour's fillers, since a gap takes the implant of its neighbours
set filler_masters {}
foreach vt $threshold_flavors {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${kind}_ASAP7_75t_$vt
  }
}
set route_end_iteration 64
