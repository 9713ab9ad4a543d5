set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placement view without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# a window and the cells to mark in it, where given
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area $::env(PICTURE_AREA)
}
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS) ne ""} {
  gui::set_display_controls "Nets/*" visible false
  foreach name [split [string trim [read [open $::env(PICTURE_CELLS)]]] \n] {
    select -type Inst -name [lindex [split $name \t] 0] -highlight 0
  }
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
