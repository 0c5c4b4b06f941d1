set design $::env(DESIGN)
set results $::env(RESULTS)
file mkdir $results

# libraries: standard cells first (they set ps and fF), macros last
set_thread_count $::env(THREADS)
read_liberty {*}$::env(SYNTH_LIBS)
if {$::env(MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(MACRO_LIBS)
}
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS)

# DFFHQx4 has no scan twin, and the flow swaps in scan flops itself
set_dont_use $::env(DONT_USE)

# Paths between registers are built 5% longer than the constraints say, on top of their 5% derate, because
# placement and repair lose about that much on the deepest adder trees.
set_layout_estimate -figures {derate 0.05}

# registers as written, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $design]
foreach module $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend rtl_options -define $define
  }
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# the clock gates of the wrapper stay, also where their enable is constant
set_dont_touch [get_cells -hierarchical *.u_icg]

foreach sdc $::env(SDC_FILE) {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $results/stages
report_results
report_results > $results/results.txt
report_cell_usage > $results/cells.txt
report_estimate > $results/estimate.txt
report_checks -path_count 20 > $results/paths.txt
write_register_record $results/registers.tsv
write_netlist -noattr $results/$design.v
write_reference $results/reference.v
