# every mode at the slow and the fast corner in one session, for repair behind the clock tree
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt $threshold_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${fast_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${fast_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${fast_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${fast_corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${fast_corner}_nldm_211120.lib.gz
}
read_liberty $partition_views/${partition_master}_$fast_corner.lib
set fast_libraries [list $regfile_master]
foreach library [get_libs *] {
  if {[get_name $library] ni $slow_libraries} {
    lappend fast_libraries [get_name $library]
  }
}

proc read_modes {} {
  foreach mode $::modes {
    read_sdc -mode $mode [string map [list _func _$mode] $::constraints]
  }
}

read_modes
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $slow_libraries
  define_scene ${mode}_$fast_corner -mode $mode -liberty $fast_libraries
}
set_wire_values
set_dont_use $dont_use

source flow/steps.tcl
repair_settings
