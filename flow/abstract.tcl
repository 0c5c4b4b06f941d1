source flow/common.tcl
load_liberty
read_db $results/final.odb
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $::env(RCX_RULES)

# one corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name ${level}_$::env(VIEW_CORNER) -cell_name $level $results/${level}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
