set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core period, 1.08 GHz in A0; the B0 timing ECO sets CORE_PERIOD
set core_period 925.9
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

# a crossing is bounded by one core period in either mode
set crossing_bound $core_period

# core clock
if {$mode eq "shift"} {
  set core_clock_period 10000.0
  set core_setup_uncertainty 50.0
} else {
  set core_clock_period $core_period
  set core_setup_uncertainty 25.0
}
create_clock -name clk_core -period $core_clock_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# fabric clock
if {$mode eq "shift"} {
  set fabric_clock_period 10000.0
} else {
  set fabric_clock_period 2500.0
}
create_clock -name clk_fabric -period $fabric_clock_period [get_ports clk_fabric]
set_clock_uncertainty -setup 50.0 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8.0 [get_clocks clk_fabric]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has one view only, taken as typical, and its delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# scan enable holds the mode, 1 in shift and 0 in func
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
# test mode follows scan enable and bypasses the reset synchronizer in shift
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]

# drivers and loads
# the block's timing views leave the driver out, since the SoC top adds its own
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# pixel input from the adjacent noise-reduction stage
if {$mode eq "shift"} {
  set pixel_in_budget [expr {0.5 * $core_clock_period}]
  set pixel_out_budget [expr {0.5 * $core_clock_period}]
} else {
  set pixel_in_budget [expr {0.4 * $core_clock_period}]
  set pixel_out_budget [expr {0.5 * $core_clock_period}]
}
set_input_delay {*}$core_outside -max $pixel_in_budget [get_ports {in_data* in_valid in_sof in_eol}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {in_data* in_valid in_sof in_eol}]
set_output_delay {*}$core_outside -max $pixel_in_budget [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# pixel output to the farther write-back port
set_output_delay {*}$core_outside -max $pixel_out_budget [get_ports {out_data* out_valid out_sof out_eol}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_data* out_valid out_sof out_eol}]
set_input_delay {*}$core_outside -max $pixel_out_budget [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]

# AHB-Lite and interrupt
if {$mode eq "shift"} {
  set bus_budget [expr {0.5 * $fabric_clock_period}]
} else {
  set bus_budget 1100.0
}
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_outside -max $bus_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $bus_budget [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]

# fabric reset, released by the system on a fabric clock edge
set_input_delay {*}$fabric_outside -max [expr {0.5 * $fabric_clock_period}] [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports rst_fabric_n]

# scan ports
# the last two chains hold the fabric's flops
set fabric_chains [get_ports {scan_in[78] scan_in[79] scan_out[78] scan_out[79]}]
set core_scan_inputs [delete_from_list [get_ports {scan_in* scan_en test_mode}] $fabric_chains]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $fabric_chains]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_clock_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_clock_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max [expr {0.5 * $fabric_clock_period}] [get_ports {scan_in[78] scan_in[79]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[78] scan_in[79]}]
set_output_delay {*}$fabric_outside -max [expr {0.5 * $fabric_clock_period}] [get_ports {scan_out[78] scan_out[79]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[78] scan_out[79]}]

# core reset
# rst_core_n is asynchronous. It reaches the first stage of the reset synchronizer, and the core reset itself
# only under test mode, so every path from it is bounded by one core period without a hold check. The input delay
# of 0 only gives the bound a start.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
# the tester holds the core reset deasserted while it shifts, and test mode bypasses the synchronizer then,
# so the reset would otherwise reach in_ready and every core flop within one core period in shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports rst_core_n]
}
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_core_n]
# asynchronous core reset, see above
set_false_path -hold -from [get_ports rst_core_n]
# The block's timing view gives the core reset no arc, since the SoC treats it as asynchronous and the bound above
# holds inside the block. An arc would count from the clock pin and leave out the latency that the bound ignores.
if {[info exists ::env(TIMING_VIEW)]} {
  set_false_path -from [get_ports rst_core_n]
}

# fabric to core
# requests and acknowledges are levels into two-flop synchronizers, whose first stage the bound keeps within a core period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fabric] -to [get_pins {u_core_link.u_sync_*.first*/D}]
# synchronizer inputs, see above
set_false_path -hold -from [get_clocks clk_fabric] -to [get_pins {u_core_link.u_sync_*.first*/D}]
# the configuration and table words are held stable under their four-phase handshake from the request until the
# acknowledge, and the core takes them only after the synchronized request, so one core period is ample
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells {u_ahb_regs.cfg_word* u_ahb_regs.tbl_word* u_ahb_regs.tbl_addr*}] -to [get_clocks clk_core]
# held words, see above
set_false_path -hold -from [get_cells {u_ahb_regs.cfg_word* u_ahb_regs.tbl_word* u_ahb_regs.tbl_addr*}] -to [get_clocks clk_core]

# core to fabric
# acknowledges, event requests and the ready and busy levels enter two-flop synchronizers in the fabric domain
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_pins {u_ahb_regs.u_sync_*.first*/D}]
# synchronizer inputs, see above
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_ahb_regs.u_sync_*.first*/D}]
