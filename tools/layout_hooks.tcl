# tree builder with a bound on skew, which it would otherwise spend on timing
proc build_clock_tree {buffers root max_skew max_slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew -max_slew $max_slew
}

# setup and hold on extracted wires, with the changed nets routed again
proc repair_routed {setup_margin hold_margin rules bottom top} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# opens, dead ends and loops in the routed metal
proc wiring_faults {} {
  return [check_wiring]
}
