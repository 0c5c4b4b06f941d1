set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlapping {one other} {
  lassign $one left bottom right top
  lassign $other other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}]
}

proc in_microns {box} {
  return [lmap value $box {format %.3f [expr {double($value) / $::micron}]}]
}

# keep-out, the placement blockage that the floorplan also obstructs for routing
set keepout {}
foreach blockage [$block getBlockages] {
  set box [corners [$blockage getBBox]]
  foreach obstruction [$block getObstructions] {
    if {[corners [$obstruction getBBox]] eq $box} {
      set keepout $box
    }
  }
}
if {$keepout eq ""} {
  error "corridor: no placement blockage with routing obstructions over it, so no keep-out"
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set centre_x [expr {($keepout_left + $keepout_right) / 2}]
set centre_y [expr {($keepout_bottom + $keepout_top) / 2}]

# the corridor runs from the keep-out's centre line over the tile to the die edge beyond it
set layer [[ord::get_db_tech] findLayer $::env(CORRIDOR_LAYER)]
if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
  error "corridor: $::env(CORRIDOR_LAYER) is no vertical routing layer"
}
set tile [$block findInst $::env(CORRIDOR_TILE)]
if {$tile eq "NULL"} {
  error "corridor: no instance $::env(CORRIDOR_TILE)"
}
lassign [corners [$tile getBBox]] tile_left tile_bottom tile_right tile_top
lassign [corners [$block getDieArea]] die_left die_bottom die_right die_top
set half [expr {round($::env(CORRIDOR_STACK_LENGTH) * $micron / 2)}]
set stacks_bottom [expr {$centre_y - $half}]
set stacks_top [expr {$centre_y + $half}]
if {$tile_top <= $centre_y} {
  set low $die_bottom
  set high $stacks_top
} else {
  set low $stacks_bottom
  set high $die_top
}

# tracks of the corridor, a free one between neighbouring signals
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set count [expr {2 * $::env(CORRIDOR_SIGNALS) - 1}]
set width [expr {$count * $pitch}]
set spacing [$layer getSpacing $width [expr {$high - $low}]]

# supply shapes on the corridor's layers
set layers [concat $::env(CORRIDOR_LAYER) $::env(CORRIDOR_STACK_LAYERS)]
set supply [dict create]
foreach name $layers {
  dict set supply $name {}
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$shape getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $layers} {
          dict lappend supply $name [corners $shape]
        }
      }
    }
  }
}

# straps along the corridor's way, west to east
set straps {}
foreach box [dict get $supply $::env(CORRIDOR_LAYER)] {
  if {[lindex $box 3] > $low && [lindex $box 1] < $high} {
    lappend straps $box
  }
}
set straps [lsort -integer -index 0 $straps]
if {![llength $straps]} {
  error "corridor: no supply strap on $::env(CORRIDOR_LAYER), which pdngen lays before this script runs"
}

# Of the gaps between straps that hold the corridor with the wide-metal spacing on both sides, the one nearest the
# keep-out's centre over the tile and inside the keep-out. The corridor takes the tracks nearest the gap's centre.
set corridor {}
set distance {}
set origin [lindex $tracks 0]
set edge [lindex [lindex $straps 0] 2]
foreach strap [lrange $straps 1 end] {
  set next [lindex $strap 0]
  if {$next - $edge >= $width + 2 * $spacing} {
    set first [expr {(($edge + $next) / 2 - ($count - 1) * $pitch / 2 - $origin + $pitch / 2) / $pitch}]
    set left [expr {$origin + $first * $pitch - $pitch / 2}]
    set right [expr {$left + $width}]
    set offset [expr {abs(($left + $right) / 2 - $centre_x)}]
    if {$left >= $edge + $spacing && $right <= $next - $spacing && $left >= max($tile_left, $keepout_left) \
          && $right <= min($tile_right, $keepout_right) && ($distance eq "" || $offset < $distance)} {
      set corridor [list $left $low $right $high]
      set distance $offset
    }
  }
  set edge [expr {max($edge, [lindex $strap 2])}]
}
if {$corridor eq ""} {
  error "corridor: no gap between the $::env(CORRIDOR_LAYER) straps holds [in_microns [list $width]] um\
    over $::env(CORRIDOR_TILE) inside the keep-out"
}

# stacks of vias at the corridor's end on the centre line, in a channel clear of every macro and partition
set stacks [list [lindex $corridor 0] $stacks_bottom [lindex $corridor 2] $stacks_top]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [overlapping [corners [$inst getBBox]] $stacks]} {
    error "corridor: the stacks at [in_microns $stacks] um stand on [$inst getName]"
  }
}

# the obstructions leave every supply shape whole
foreach name $layers {
  set area [expr {$name eq $::env(CORRIDOR_LAYER) ? $corridor : $stacks}]
  foreach box [dict get $supply $name] {
    if {[overlapping $box $area]} {
      error "corridor: the supply shape at [in_microns $box] um on $name lies in the reserved area [in_microns $area] um"
    }
  }
}

create_obstruction -layer $::env(CORRIDOR_LAYER) -region [in_microns $corridor]
foreach name $::env(CORRIDOR_STACK_LAYERS) {
  create_obstruction -layer $name -region [in_microns $stacks]
}
puts "corridor: $::env(CORRIDOR_LAYER) [in_microns $corridor] um, $count tracks of [in_microns [list $pitch]] um;\
  stacks on $::env(CORRIDOR_STACK_LAYERS) [in_microns $stacks] um"
