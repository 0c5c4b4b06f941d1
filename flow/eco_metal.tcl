source flow/common.tcl

# the routed base database, at its revision's period and with the cells that its timing ECO may have used
load_corners
read_db $::env(METAL_BASE)/final.odb
foreach lef $::env(ECO_LEFS) {
  read_lef -library $lef
}
set ::clock_tree_built 1
read_constraints

set results $::env(METAL_RESULTS)
file mkdir $results
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# wiring edits on spare cells: pins change nets, and no cell is added, removed, resized or moved
set touched [dict create]
proc touch {net} {
  $net setDoNotTouch 0
  dict set ::touched [$net getName] $net
}
proc pin_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal ECO: no instance $inst_name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "metal ECO: $inst_name has no pin $pin"
  }
  $inst setDoNotTouch 0
  return $term
}
proc eco_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "metal ECO: net $name exists"
  }
  odb::dbNet_create $::block $name
}
proc eco_disconnect {inst_name pin} {
  set term [pin_of $inst_name $pin]
  set net [$term getNet]
  if {$net ne "NULL"} {
    touch $net
  }
  $term disconnect
}
proc eco_connect {inst_name pin net_name} {
  set term [pin_of $inst_name $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal ECO: no net $net_name"
  }
  if {[$term getNet] ne "NULL"} {
    error "metal ECO: $inst_name/$pin is still on [[$term getNet] getName]"
  }
  touch $net
  $term connect $net
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
source $::env(METAL_EDITS)
read_sdc $::env(METAL_SDC)

# the changed nets lose their wires and are routed again, the rest stays
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && ![regexp $::env(FLOP_CELLS) [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -end_incremental
puts "metal ECO: [dict size $touched] nets changed"

set reports $results/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

if {[llength [$block getInsts]] != $cells_before} {
  error "metal ECO: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# no fill step: the base's fill stays where it was
puts "wiring faults: [wiring_faults]"
drt::check_drc -output_file $reports/final_drc.rpt
save_stage final
write_def $results/final.def
write_verilog $results/final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
