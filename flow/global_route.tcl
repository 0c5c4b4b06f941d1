source flow/common.tcl
load_built_stage cts

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back for the detailed router, most on the crowded pin layers
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

set reports $results/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_stage

# routes again around the moved and added cells
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
