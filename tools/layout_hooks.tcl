# laypnr's tree builder takes a skew bound, without which it spends skew on timing
proc clock_tree_limits {} {
  list -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}

# laypnr's own repair on extracted wires routes each round and undoes a round that loses
proc repair_extracted {hold_margin setup_options} {
  repair_routed_timing -hold_margin $hold_margin -repair_args $setup_options \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
    -route_args [list -droute_end_iter $::route_end_iteration]
}
