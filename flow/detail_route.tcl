source flow/common.tcl
load_built_stage global_route

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

set reports $results/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# setup and hold on extracted wires
repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(RCX_RULES) $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)

save_stage route
