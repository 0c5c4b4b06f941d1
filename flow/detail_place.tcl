source flow/common.tcl
load_stage $::env(PLACE_INPUT)
check_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a buffer on every port that switches, so that the block drives and loads its neighbours as its views say
buffer_ports -inputs -outputs

# Where set, each port net that now joins its port to one buffer alone is held, so that no later repair hangs
# logic on it by rebuffering. Ports left unbuffered, the constant test controls among them, stay free for repair.
# A0 keeps the layout it was signed off with, which does not hold them.
if {$::env(KEEP_PORT_BUFFERS) ne ""} {
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set load [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$load getMaster] getName]]} continue
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_limits
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
report_design_area
report_cell_usage > $reports/placed_cells.txt

report_thresholds $reports/placed_thresholds.txt

save_stage placed
write_def $results/placed.def
write_verilog $results/placed.v
