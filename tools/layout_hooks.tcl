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

# timing ECO on a routed database: sizes, threshold swaps, buffers and pin swaps only, with no cell moved for
# timing, no logic rebuilt, no register copied and the clock tree left alone; the changed nets are routed again
proc repair_eco {setup_margin hold_margin rules bottom top} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_args [list -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_remap -copy_registers off] \
    -extract_args [list -ext_model_file $rules] -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
