source flow/common.tcl
load_corners
read_db $results/$::env(CLOCK_INPUT).odb
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# tree wires on the middle layers, where the router puts them
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers that
# feed them, so they are taken off and joined to the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {![regexp $::env(SRAM_CELLS) [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  lappend srams [list $pin [$pin getNet]]
  $pin disconnect
}

build_clock_tree $::env(CLOCK_BUFFERS) $::env(CLOCK_ROOT_BUFFER) $::env(CLOCK_MAX_SKEW) $::env(CLOCK_MAX_SLEW)

# source of a clock net through buffers only, or empty where a gate lies between
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SRAMs on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven by the net that drives the nearest leaf
# buffer of the ungated tree, so that it is clocked with that leaf's registers and adds no load to them.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp $::env(REPEATER_CELLS) [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach term [$net getITerms] {
    if {[regexp $::env(SCAN_CELLS) [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq $::env(SCAN_CLOCK_PIN)} {
      incr flops
    }
  }
  if {!$flops} continue
  set root [ungated_root $net]
  if {$root eq ""} continue
  set feed [[[$driver getInst] findITerm A] getNet]
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $feed $root $x $y]
}
set db [ord::get_db]
set buffer_master [$db findMaster [lindex $::env(CLOCK_BUFFERS) 0]]
foreach entry $srams {
  lassign $entry pin old_net
  set root [[lindex [$old_net getBTerms] 0] getName]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf feed leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree of $root near [[$pin getInst] getName]"
  }
  set name [string map {. _} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "[[$pin getInst] getName]: fed from [$best getName], [expr {$best_distance / double([$block getDbUnitsPerMicron])}] um away"
}
global_connect
detailed_placement

# port budgets now count from the tree
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_stage

estimate_parasitics -placement
report_stage cts
save_stage cts
