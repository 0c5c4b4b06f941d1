source flow/common.tcl
load_stage scan_stitch
check_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a buffer on every port that switches, so that the block drives and loads its neighbours as its views say
buffer_ports -inputs -outputs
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

# logic cells by threshold flavour
set flavours [dict create]
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $::env(PHYSICAL_CELLS) [$master getName]]} continue
  dict incr flavours [lindex [split [$master getName] _] end]
  incr logic
}
set out [open $reports/placed_thresholds.txt w]
dict for {flavour count} $flavours {
  puts $out [format "%-4s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $logic}]]
}
close $out

save_stage placed
write_def $results/placed.def
write_verilog $results/placed.v
