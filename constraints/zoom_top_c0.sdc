# revision C0, read after constraints/zoom_top.sdc

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# scan inputs in the functional mode
# With scan_en held at 0 every scan flop takes its D input, so no register's next state depends on a scan input.
# The sign-off's equivalence check proves this, since with scan_en at 0 it finds the routed netlist equal to the RTL,
# which has no scan ports. Setup from these ports is therefore false in func. Their hold check stays, and the
# shift mode times them against the shift clock. The timing views are written in func for both modes, so they
# keep this setup, which shift needs; in func that leaves them pessimistic, never optimistic.
if {$mode eq "func" && ![info exists ::env(TIMING_VIEW)]} {
  set_false_path -setup -from [get_ports scan_in*]
}
