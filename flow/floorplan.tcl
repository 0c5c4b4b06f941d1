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

# keep-out without cells, rails or routing below M5
if {[llength $keepout]} {
  create_blockage -region $keepout
  foreach layer {M1 M2 M3 M4} {
    create_obstruction -region $keepout -layer $layer
  }
  set micron [$block getDbUnitsPerMicron]
  lassign [lmap value $keepout {expr {round($value * $micron)}}] left bottom right top

  # Rows stop short of the keep-out, so that the rails' vias to the straps keep the wide-metal spacing
  # from its M4 obstruction.
  set gap [expr {round($::env(KEEPOUT_ROW_GAP) * $micron)}]
  incr left -$gap
  incr right $gap
  incr bottom -$gap
  incr top $gap
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $bottom || [$bounds yMin] >= $top || [$bounds xMax] <= $left || [$bounds xMin] >= $right} continue
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set end_x [$bounds xMax]
    set row_args [list [$row getSite] [$row getOrient] HORIZONTAL]
    set name [$row getName]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $origin_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west [lindex $row_args 0] $origin_x $origin_y {*}[lrange $row_args 1 2] $west_sites $spacing
    }
    set east_x [expr {$origin_x + (($right - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($end_x - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east [lindex $row_args 0] $east_x $origin_y {*}[lrange $row_args 1 2] $east_sites $spacing
    }
  }
}

# regions of logic held beside their pins, each filled with the cells of one instance
dict for {name box} $regions {
  set micron [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $micron)}}] left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$name.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "region $name holds no cell"
  }
  puts "region $name: $members cells in $box"
}

# signal pins
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

save_stage floorplan
