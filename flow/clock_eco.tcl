source flow/common.tcl
load_built_stage route

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# places before the change, to find the cells that legalization moves
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# tree buffers resized
# Each entry names a buffer of the clock tree and its new cell. A name that is no longer a tree buffer on a clock
# net stops the stage, since the list belongs to one layout.
set changed {}
foreach entry $::env(CLOCK_RESIZES) {
  lassign [split $entry :] name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock ECO: no instance $name"
  }
  set old [[$inst getMaster] getName]
  if {$old ni [concat $::env(CLOCK_BUFFERS) $::env(CLOCK_ROOT_BUFFER)]} {
    error "clock ECO: $name is a $old, not a buffer of the clock tree"
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    error "clock ECO: $name drives no clock net"
  }
  replace_cell [get_cells $name] $cell
  lappend changed $inst
  puts "clock ECO: $name from $old to $cell"
}
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    lappend changed $inst
  }
}

# the nets of every resized or moved cell lose their wires and are routed again, the rest stays
set touched [dict create]
foreach inst [lsort -unique $changed] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "clock ECO: [llength [lsort -unique $changed]] cells resized or moved, [dict size $touched] nets routed again"

set reports $results/reports
file mkdir $reports
detailed_route -output_drc $reports/clock_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The resized buffers move the clock of their branch, so setup and hold are repaired again on extracted wires.
repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(RCX_RULES) $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)

save_stage clock_eco
