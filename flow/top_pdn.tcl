source flow/common.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5, M6 straps among the top's cells, M7 over everything, M8 and M9 above
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# partitions bring their grid to M6 pins, which the M7 straps join
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# staging macros carry their supply on M4
# they get M5 straps of their own, since the core's are too far apart to feed them
define_pdn_grid -name staging -voltage_domains CORE -macro -cells $regfile_master -halo $regfile_halo
add_pdn_stripe -grid staging -layer M5 -width [dict get $strap_staging width] -spacing [dict get $strap_staging spacing] \
  -pitch [dict get $strap_staging pitch] -offset [dict get $strap_staging offset]
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
