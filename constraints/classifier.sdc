set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock, 1.08 GHz in A0; the B0 timing ECO sets CORE_PERIOD
set core_period 925.9
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
if {$mode eq "shift"} {
  set period 10000.0
  set setup_uncertainty 50.0
} else {
  set period $core_period
  set setup_uncertainty 25.0
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable holds the mode, 1 in shift and 0 in func
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads
# the partition's timing views leave the driver out, since the top adds its own
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# partition ports
# the top's registers next to the classifier launch and capture these, with 40% of the period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.4 * $period}]
set inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
