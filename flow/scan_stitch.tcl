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

# snake order over bands of rows
proc snake {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

set band [expr {round($::env(SCAN_BAND) * $micron)}]
set chain $::env(SCAN_FIRST_CHAIN)
set chain_list {}
foreach root [lsort [dict keys $domain_chains]] {
  set ordered [snake [dict get $domains $root] $band]
  set count [dict get $domain_chains $root]
  set size [expr {int(ceil(double([llength $ordered]) / $count))}]
  if {$size > $::env(SCAN_MAX_FLOPS)} {
    error "$root needs chains of $size flops"
  }
  for {set part 0} {$part < $count} {incr part} {
    set flops [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    # a chain must not end on a synchronizer's first stage, whose output would then reach a scan output
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $::env(SYNC_FIRST_STAGE) [[lindex $flops $index] getName]]} break
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    lappend chain_list [list $chain $root $flops]
    incr chain
  }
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
