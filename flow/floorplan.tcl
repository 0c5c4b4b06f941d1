source flow/common.tcl
load_lefs
load_liberty
read_verilog $::env(NETLIST)
link_design $level
read_constraints
check_constraints
source $results/floorplan_plan.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(TRACKS)

# macros, found by kind and placed from the plan
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $macro_places $name]} {
    error "macro $name has no place in the plan"
  }
  lassign [dict get $macro_places $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# keep-out corner: no cells, no rows and so no rails, no routing below M5
if {[llength $keepout]} {
  lassign $keepout x0 y0 x1 y1
  create_blockage -region $keepout
  foreach layer {M1 M2 M3 M4} {
    create_obstruction -region $keepout -layer $layer
  }
  set micron [$block getDbUnitsPerMicron]
  set left [expr {round($x0 * $micron)}]
  set bottom [expr {round($y0 * $micron)}]
  set top [expr {round($y1 * $micron)}]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $bottom || [$bounds yMin] >= $top || [$bounds xMax] <= $left} continue
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {($left - $origin_x) / [$row getSpacing]}]
    set row_args [list $block [$row getName] [$row getSite] $origin_x $origin_y [$row getOrient] HORIZONTAL $sites [$row getSpacing]]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create {*}$row_args
    }
  }
}

# signal pins
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# macros inside the core and apart from each other
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bounds [$inst getBBox]
  if {[$bounds xMin] < [$core xMin] || [$bounds yMin] < [$core yMin] || [$bounds xMax] > [$core xMax] || [$bounds yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $placed {
    set box [$other getBBox]
    if {[$bounds xMin] < [$box xMax] && [$box xMin] < [$bounds xMax] && [$bounds yMin] < [$box yMax] && [$box yMin] < [$bounds yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

save_stage floorplan
