# gates whose inputs carry one signal timed input by input, as the sign-off's timer times them
proc time_inputs_apart {} {
  set_joint_inputs 0
}
