source flow/common.tcl
load_stage $::env(SPARE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set prefix $::env(SPARE_PREFIX)

# cluster contents
set kinds [dict create]
foreach kind {logic bus} {
  set cells {}
  foreach word $::env(SPARE_[string toupper $kind]) {
    lassign [split $word :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare cell $name"
    }
    lappend cells $master $count
  }
  dict set kinds $kind $cells
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
foreach term [$tie_master getMTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    set tie_pin [$term getName]
  }
}

# where a point falls on a macro, a partition or a placement blockage
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covered {x y} {
  set halo [expr {2 * $::row_height}]
  foreach box $::obstacles {
    lassign $box left bottom right top
    if {$x > $left - $halo && $x < $right + $halo && $y > $bottom - $halo && $y < $top + $halo} {
      return 1
    }
  }
  return 0
}

# channels between two partitions, which carry the partitions' buses
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(PARTITIONS) [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set widest [expr {round($::env(SPARE_CHANNEL) * $micron)}]
set channels {}
foreach one $partition_boxes {
  lassign $one left bottom right top
  foreach other $partition_boxes {
    lassign $other other_left other_bottom other_right other_top
    set low [expr {max($bottom, $other_bottom)}]
    set high [expr {min($top, $other_top)}]
    if {$other_left > $right && $other_left - $right <= $widest && $high > $low} {
      lappend channels [list vertical $right $low $other_left $high]
    }
    set low [expr {max($left, $other_left)}]
    set high [expr {min($right, $other_right)}]
    if {$other_bottom > $top && $other_bottom - $top <= $widest && $high > $low} {
      lappend channels [list horizontal $low $top $high $other_bottom]
    }
  }
}

# A cluster whose centre falls in a channel goes to the nearer end of it that is free, so that its cells
# and tie nets take no tracks from the buses.
proc out_of_channels {x y half_width half_height} {
  set clearance [expr {2 * $::row_height}]
  foreach channel $::channels {
    lassign $channel direction left bottom right top
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
    if {$direction eq "vertical"} {
      set ends [list [list $x [expr {$bottom - $half_height - $clearance}]] [list $x [expr {$top + $half_height + $clearance}]]]
      set order [expr {$y - $bottom <= $top - $y ? {0 1} : {1 0}}]
    } else {
      set ends [list [list [expr {$left - $half_width - $clearance}] $y] [list [expr {$right + $half_width + $clearance}] $y]]
      set order [expr {$x - $left <= $right - $x ? {0 1} : {1 0}}]
    }
    foreach index $order {
      lassign [lindex $ends $index] end_x end_y
      if {![covered $end_x $end_y]} {
        return [list $end_x $end_y]
      }
    }
  }
  return [list $x $y]
}

# cells of a cluster in rows around its centre, every input tied low, flops out of the tree and the chains
set clusters {}
set footprints {}
proc place_cluster {name kind x y group} {
  global db block prefix tie_master tie_pin row_height
  set cells {}
  dict for {master count} [dict get $::kinds $kind] {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master
    }
  }
  set per_row 8
  set rows [expr {([llength $cells] + $per_row - 1) / $per_row}]
  set widest_cell [tcl::mathfunc::max {*}[lmap master $cells {$master getWidth}]]
  set half_width [expr {$per_row / 2 * 4 * $widest_cell / 3}]
  set half_height [expr {($rows + 2) * $row_height / 2}]
  lassign [out_of_channels $x $y $half_width $half_height] x y
  # clear of the clusters placed before, one cluster height at a time away from the channels
  set moved 1
  while {$moved} {
    set moved 0
    foreach footprint $::footprints {
      lassign $footprint other_x other_y other_width other_height
      if {abs($x - $other_x) < $half_width + $other_width && abs($y - $other_y) < $half_height + $other_height} {
        set y [expr {$y < $other_y ? $other_y - $other_height - $half_height : $other_y + $other_height + $half_height}]
        set moved 1
      }
    }
  }
  lappend ::footprints [list $x $y $half_width $half_height]
  set bottom [expr {$y - $rows * $row_height / 2}]
  set placed {}
  set index 0
  foreach master $cells {
    set row [expr {$index / $per_row}]
    set column [expr {$index % $per_row}]
    set inst [odb::dbInst_create $block $master ${prefix}${name}_$index]
    $inst setLocation [expr {$x + ($column - $per_row / 2) * 4 * [$master getWidth] / 3}] [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lappend placed $inst
    incr index
  }

  set tie_count [expr {([llength $placed] + $::env(SPARE_TIE_LOADS) - 1) / $::env(SPARE_TIE_LOADS)}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set tie_inst [odb::dbInst_create $block $tie_master ${prefix}${name}_tie$tie]
    $tie_inst setLocation [expr {$x + ($tie - $tie_count / 2) * [$tie_master getWidth] * 2}] [expr {$bottom - $row_height}]
    $tie_inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}${name}_low$tie]
    [$tie_inst findITerm $tie_pin] connect $net
    set first [expr {$tie * $::env(SPARE_TIE_LOADS)}]
    foreach inst [lrange $placed $first [expr {$first + $::env(SPARE_TIE_LOADS) - 1}]] {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $net
        }
      }
    }
    if {$group ne "NULL"} {
      $group addInst $tie_inst
    }
    $tie_inst setDoNotTouch 1
    $net setDoNotTouch 1
  }

  # a dont-touch flop stops the clock tree builder, so only the gates are held
  foreach inst $placed {
    if {![regexp $::env(FLOP_CELLS) [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    if {$group ne "NULL"} {
      $group addInst $inst
    }
  }
  lappend ::clusters [list $name $kind [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {$y / double([$block getDbUnitsPerMicron])}] [llength $placed] $tie_count]
}

# clusters beside the units likeliest to change, each unit found by its instance names and cut along its longer side
foreach word $::env(SPARE_UNITS) {
  lassign [split $word :] pattern kind count
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lappend members $inst
    }
  }
  if {[llength $members] < $count} {
    error "spares: $pattern names [llength $members] placed cells"
  }
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) > ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getLocation] $axis]}]]
  set group [[lindex $members 0] getGroup]
  set unit [string trim [regsub -all {[^A-Za-z0-9]+} $pattern _] _]
  for {set part 0} {$part < $count} {incr part} {
    set share [lrange $sorted [expr {$part * [llength $sorted] / $count}] [expr {($part + 1) * [llength $sorted] / $count - 1}]]
    set middle [lindex $share [expr {[llength $share] / 2}] 0]
    set xs [lsort -integer [lmap item $share {lindex [[lindex $item 0] getLocation] 0}]]
    set ys [lsort -integer [lmap item $share {lindex [[lindex $item 0] getLocation] 1}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    place_cluster ${unit}_$part $kind $x $y $group
  }
}

# On a legal placement each grid cluster stands at the least crowded point of its cell, so that it takes no sites
# beside the logic that the repairs after the clock tree grow. Crowding is the cell area within two bins of a point.
set bin [expr {5 * $micron}]
set crowding [dict create]
if {$::env(SPARE_INPUT) eq "placed"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match ${prefix}* [$inst getName]]} continue
    set box [$inst getBBox]
    dict incr crowding "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" [expr {[$box getDX] * [$box getDY] / 1000}]
  }
}
proc least_crowded {left bottom right top} {
  set centre_x [expr {($left + $right) / 2}]
  set centre_y [expr {($bottom + $top) / 2}]
  set best {}
  for {set x [expr {$left + $::bin / 2}]} {$x < $right} {incr x $::bin} {
    for {set y [expr {$bottom + $::bin / 2}]} {$y < $top} {incr y $::bin} {
      if {[covered $x $y]} continue
      set area 0
      for {set dx -2} {$dx <= 2} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
          set key "[expr {$x / $::bin + $dx}] [expr {$y / $::bin + $dy}]"
          if {[dict exists $::crowding $key]} {
            incr area [dict get $::crowding $key]
          }
        }
      }
      set score [list $area [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best [list {*}$score $x $y]
      }
    }
  }
  return [lrange $best 2 3]
}

# logic clusters on a grid over the placement area, where no macro, partition or blockage stands
lassign $::env(SPARE_GRID) columns rows
set index 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    if {[covered $x $y]} continue
    if {[dict size $crowding]} {
      set point [least_crowded [expr {int([$core xMin] + $column * [$core dx] / $columns)}] \
        [expr {int([$core yMin] + $row * [$core dy] / $rows)}] [expr {int([$core xMin] + ($column + 1) * [$core dx] / $columns)}] \
        [expr {int([$core yMin] + ($row + 1) * [$core dy] / $rows)}]]
      if {[llength $point]} {
        lassign $point x y
      }
    }
    place_cluster grid$index logic [expr {int($x)}] [expr {int($y)}] NULL
    incr index
  }
}

# supplies joined now, and checked once the detailed placement has legalized the rows
global_connect

# On a placement that is already legal the spares alone are legalized. Every other cell is held where it stands,
# and the stage stops if one of them moved.
if {$::env(SPARE_INPUT) eq "placed"} {
  set held {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    lappend held [list $inst [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  set moved 0
  foreach item $held {
    lassign $item inst location orient
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  if {$moved} {
    error "spares: legalizing the spares moved $moved other cells"
  }
  check_placement -verbose
  puts "spares: legalized with [llength $held] other cells held, none moved"
}

set spares 0
set ties 0
set out [open $results/spares.txt w]
foreach cluster $clusters {
  lassign $cluster name kind x y count tie_count
  puts $out [format "%-24s %-6s %8.2f %8.2f %3d spares %2d ties" $name $kind $x $y $count $tie_count]
  incr spares $count
  incr ties $tie_count
}
close $out
puts "spares: [llength $clusters] clusters, $spares spare cells, $ties tie cells"
save_stage spares
