# A level's routed database with its extracted wires, every mode at SS and FF in one session,
# for the power recovery of ECO 5 (specification, section "ECO 5: power recovery") and for the
# partition's port slacks at the top.
source flow/common.tcl
source flow/power_$level.tcl
set release [setting RELEASE build/pnr/pls_part_eco4]
read_db $release/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# every mode at both corners, one scene each
set modes {func shift capture}
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt $threshold_flavors {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${fast_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${fast_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${fast_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${fast_corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${fast_corner}_nldm_211120.lib.gz
}
foreach lib [macro_libs $fast_corner] {
  if {$lib ni [macro_libs $corner]} {
    read_liberty $lib
  }
}
set fast_libraries $single_view_libraries
foreach library [get_libs *] {
  if {[get_name $library] ni $slow_libraries} {
    lappend fast_libraries [get_name $library]
  }
}
# scenes first, so that each gets the parasitics; the constraints between two reads of them, so
# that the port budgets count from the clock arrival on the extracted tree and the constraints'
# loads are timed
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $slow_libraries
  define_scene ${mode}_$fast_corner -mode $mode -liberty $fast_libraries
}
set_wire_values
set_dont_use $dont_use
read_spef $release/final.spef
foreach mode $modes {
  read_sdc -mode $mode [string map [list _func _$mode] $constraints]
}
read_spef $release/final.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
