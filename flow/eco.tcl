source flow/common.tcl

# the routed A0 database, timed at the B0 period, with the SLVT cells free
load_corners
read_db $results/final.odb
foreach lef $::env(ECO_LEFS) {
  read_lef -library $lef
}
set ::clock_tree_built 1
read_constraints

set results $::env(ECO_RESULTS)
remove_fillers
repair_eco $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(RCX_RULES) $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)

finish_layout
