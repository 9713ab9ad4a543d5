# laypnr's tree builder takes a skew bound, without which it spends skew on timing
proc clock_tree_limits {} {
  list -max_skew $::clock_max_skew -max_slew $::clock_max_slew
}

# laypnr's own repair on extracted wires routes each round and undoes a round that loses
proc repair_extracted {hold_margin setup_options} {
  repair_routed_timing -hold_margin $hold_margin -repair_args $setup_options \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
    -route_args [list -droute_end_iter $::route_end_iteration] \
    -design_args [expr {[info exists ::slew_margin] ? [list -slew_margin $::slew_margin] : {}}]
}

# laypnr cures crosstalk on every net into or over a hardened block, which no sign-off limit
# asks for: on the top's global routes that took 13,700 buffers for 89 slew misses
proc repair_settings {} {
  set_signoff_parts -noise_cures 0
}

# laypnr's hold repair also pads ends that meet the margin; only those under it are padded
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
