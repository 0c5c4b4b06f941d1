source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [split $::env(SCAN_PINS)] data_pin enable_pin output_pin

# clock root of a flop, through gates and buffers
proc clock_root {term} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set term ""
    foreach pin $::env(CLOCK_THROUGH) {
      set found [$inst findITerm $pin]
      if {$found ne "NULL" && [$found isInputSignal]} {
        set term $found
        break
      }
    }
    if {$term eq ""} {
      return ""
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp $::env(SCAN_CELLS) [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm $::env(SCAN_CLOCK_PIN)]]
  if {$root eq ""} {
    error "[$inst getName] has no clock from a port"
  }
  dict lappend domains $root $inst
}

# chains per clock domain
# Domains with a fixed count take it, and the others share the rest by their flops, never above the limit.
set domain_chains [dict create]
foreach word $::env(SCAN_DOMAIN_CHAINS) {
  lassign [split $word :] root count
  if {![dict exists $domains $root]} {
    error "no flops on clock $root"
  }
  dict set domain_chains $root $count
}
set free_chains [expr {$::env(SCAN_CHAINS) - [tcl::mathop::+ 0 {*}[dict values $domain_chains]]}]
set free_flops 0
foreach root [dict keys $domains] {
  if {![dict exists $domain_chains $root]} {
    incr free_flops [llength [dict get $domains $root]]
  }
}
set shared {}
foreach root [lsort [dict keys $domains]] {
  if {[dict exists $domain_chains $root]} continue
  set count [llength [dict get $domains $root]]
  set least [expr {int(ceil(double($count) / $::env(SCAN_MAX_FLOPS)))}]
  dict set domain_chains $root [expr {max($least, int(round(double($count) * $free_chains / $free_flops)))}]
  lappend shared $root
}
set assigned [tcl::mathop::+ {*}[dict values $domain_chains]]
if {$assigned != $::env(SCAN_CHAINS) && [llength $shared]} {
  set largest [lindex $shared 0]
  foreach root $shared {
    if {[llength [dict get $domains $root]] > [llength [dict get $domains $largest]]} {
      set largest $root
    }
  }
  dict incr domain_chains $largest [expr {$::env(SCAN_CHAINS) - $assigned}]
}
if {[tcl::mathop::+ {*}[dict values $domain_chains]] != $::env(SCAN_CHAINS)} {
  error "chains per domain $domain_chains do not add up to $::env(SCAN_CHAINS)"
}

# place of a port along its edge, and of an instance along that edge and away from it
set die [$block getDieArea]
proc edge_of {port} {
  set box [$port getBBox]
  set gaps [dict create west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}
proc along {edge x y} {
  return [expr {$edge in {south north} ? $x : $y}]
}
proc depth {edge x y} {
  switch $edge {
    south { return [expr {$y - [$::die yMin]}] }
    north { return [expr {[$::die yMax] - $y}] }
    west { return [expr {$x - [$::die xMin]}] }
    east { return [expr {[$::die xMax] - $x}] }
  }
}
proc port_along {port} {
  set box [$port getBBox]
  return [along [edge_of $port] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops in the order of a walk from a point, each step to the nearest flop left, where a flop on another clock
# branch than the last counts as farther by the branch penalty
proc branch_walk {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left [list {*}[$inst getLocation] [[[$inst findITerm $::env(SCAN_CLOCK_PIN)] getNet] getName] $inst]
  }
  set penalty [expr {round($::env(SCAN_BRANCH_PENALTY) * [$::block getDbUnitsPerMicron])}]
  set branch ""
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $left {
      lassign $item item_x item_y item_branch
      set distance [expr {abs($item_x - $x) + abs($item_y - $y) + ($item_branch eq $branch ? 0 : $penalty)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y branch inst
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# flops branch by branch, the branches in the order of their mean place along the edge
proc branch_order {keyed} {
  set branches [dict create]
  foreach item $keyed {
    dict lappend branches [[[[lindex $item 3] findITerm $::env(SCAN_CLOCK_PIN)] getNet] getName] $item
  }
  set ranked {}
  dict for {name items} $branches {
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    lappend ranked [list [expr {$sum / [llength $items]}] $name $items]
  }
  set ordered {}
  foreach branch [lsort -real -index 0 [lsort -index 1 $ranked]] {
    lappend ordered {*}[lindex $branch 2]
  }
  return $ordered
}

proc port_centre {port} {
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops of a domain are cut into strips along the scan pins' edge, one for each chain in the order of
# its pins. Each chain walks out from its scan input over the half of its strip on that side, and back to its
# scan output over the other half, so that both of its ends lie near its own pins. The walk stays on one clock
# branch while it can, because shift-mode hold from one branch to another carries the skew between them, and
# from flop to flop on one branch only the skew of its leaves.
proc strip_chains {flops chains} {
  set edge [edge_of [$::block findBTerm "$::env(SCAN_IN)\[[lindex $chains 0]\]"]]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [along $edge $x $y] [depth $edge $x $y] [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -index 2 $keyed]]
  if {$::env(SCAN_STRIPS) eq "branches"} {
    set keyed [branch_order $keyed]
  }
  set anchored {}
  foreach chain $chains {
    set start [port_along [$::block findBTerm "$::env(SCAN_IN)\[$chain\]"]]
    set end [port_along [$::block findBTerm "$::env(SCAN_OUT)\[$chain\]"]]
    lappend anchored [list [expr {$start + $end}] $chain [expr {$start <= $end}]]
  }
  set size [expr {int(ceil(double([llength $keyed]) / [llength $chains]))}]
  if {$size > $::env(SCAN_MAX_FLOPS)} {
    error "chains of $size flops"
  }
  set result {}
  set part 0
  foreach entry [lsort -integer -index 0 $anchored] {
    lassign $entry anchor chain rising
    set strip [lrange $keyed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set near [lmap item [lrange $strip 0 [expr {$half - 1}]] {lindex $item 3}]
    set far [lmap item [lrange $strip $half end] {lindex $item 3}]
    if {!$rising} {
      lassign [list $far $near] near far
    }
    set out [branch_walk $near {*}[port_centre [$::block findBTerm "$::env(SCAN_IN)\[$chain\]"]]]
    set back [lreverse [branch_walk $far {*}[port_centre [$::block findBTerm "$::env(SCAN_OUT)\[$chain\]"]]]]
    dict set result $chain [concat $out $back]
    incr part
  }
  return $result
}

set chain $::env(SCAN_FIRST_CHAIN)
set chain_list {}
foreach root [lsort [dict keys $domain_chains]] {
  set count [dict get $domain_chains $root]
  set indices {}
  for {set part 0} {$part < $count} {incr part} {
    lappend indices [expr {$chain + $part}]
  }
  set strips [strip_chains [dict get $domains $root] $indices]
  foreach index $indices {
    set flops [dict get $strips $index]
    # a chain must not end on a synchronizer's first stage, whose output would then reach a scan output
    set last [expr {[llength $flops] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      if {![string match $::env(SYNC_FIRST_STAGE) [[lindex $flops $position] getName]]} break
    }
    if {$position < 0} {
      error "chain $index holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
    lappend chain_list [list $index $root $flops]
  }
  incr chain $count
}

# tie cells of the former scan outputs
proc remove_dead_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} return
    set inst [$driver getInst]
    set before "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set before [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $before
  }
}

# chain file for the scan shift check: index, scan input, scan output and the flops from input to output,
# named as the netlist names them without the escapes
set chain_file [open $results/scan_chains.txt w]
foreach entry $chain_list {
  lassign $entry index root flops
  puts $chain_file [join [concat $index "$::env(SCAN_IN)\[$index\]" "$::env(SCAN_OUT)\[$index\]" \
    [lmap inst $flops {string map {\\ {}} [$inst getName]}]]]
  set source [[$block findBTerm "$::env(SCAN_IN)\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm $data_pin] connect $source
    set source [[$inst findITerm $output_pin] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm $output_pin] connect $source
    }
  }
  set port [$block findBTerm "$::env(SCAN_OUT)\[$index\]"]
  set old [$port getNet]
  $port connect $source
  remove_dead_driver $old
  puts "chain $index: $root, [llength $flops] flops"
}
close $chain_file

save_stage scan_stitch
