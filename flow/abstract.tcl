source flow/common.tcl
load_liberty
read_db $results/final.odb
set ::clock_tree_built 1
read_constraints

# The view is timed on the sign-off's own extraction of this layout, so that the top reads from it what flat timing
# finds. The flow's extraction gave the tile about 9% more wire capacitance, and read alone it never reaches the timer.
read_spef $::env(VIEW_SPEF)

# The router's timer by default lets the inputs of a gate that carry one signal switch together, which halved the
# minimum delay of a gate on the top's in_valid hold path. The sign-off times each input alone, and so must the view.
source $::env(VIEW_HOOKS)
time_inputs_apart

# one corner a session, so that each view keeps its own clock-to-output
write_timing_model -library_name ${level}_$::env(VIEW_CORNER) -cell_name $level $results/${level}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  if {$::env(PARTITIONS) eq ""} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
  } else {
    # the top's hand-off LEF is made from both by flow/handoff_lef.py
    write_abstract_lef -bloat_occupied_layers $results/${level}_bloated.lef
    write_abstract_lef -bloat_factor 0 $results/${level}_shapes.lef
  }
}
