set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

proc load_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc load_liberty {} {
  foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

# a constraint that names nothing stops the stage
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  namespace eval ::strict {}
  set ::strict::misses {}
  foreach query $queries {
    rename ::$query ::strict::$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict::QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::strict::misses "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach sdc $::env(SDC_FILE) {
      read_sdc $sdc
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict::$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
  if {[llength $::strict::misses]} {
    error "constraints name nothing: [join $::strict::misses {; }]"
  }
  if {$::env(SLEW_LIMIT) ne ""} {
    set_max_transition $::env(SLEW_LIMIT) [current_design]
  }
  source $::env(RC_SETTINGS)
}

# Repair of slew, capacitance and fanout. The modes hold the test controls constant and give them no arrival, and
# the timer then gives their nets no slew at all. So while repair runs they are freed and arrive with the core clock.
# The flow runs in the functional mode, where both are 0.
proc repair_limits {} {
  set held [get_ports -quiet $::env(TEST_CONTROLS)]
  if {[llength $held]} {
    unset_case_analysis $held
    set_input_delay 0 -clock [get_clocks clk_core] $held
  }
  repair_design
  if {[llength $held]} {
    unset_input_delay -clock [get_clocks clk_core] $held
    set_case_analysis 0 $held
  }
}

# logic cells by threshold flavour
proc report_thresholds {file} {
  set flavours [dict create]
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $::env(PHYSICAL_CELLS) [$master getName]]} continue
    dict incr flavours [lindex [split [$master getName] _] end]
    incr logic
  }
  set out [open $file w]
  dict for {flavour count} $flavours {
    puts $out [format "%-4s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $logic}]]
  }
  close $out
}

# limits, setup and hold on the parasitics at hand, then legal placement and whole supplies
proc repair_stage {} {
  repair_limits
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  check_supplies
}

# every row filled, decap first, then the final database, DEF, netlist and parasitics. The database and DEF are
# written before extraction, which drops the router's patches.
proc finish_layout {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_supplies

  set reports $::results/reports
  file mkdir $reports
  puts "wiring faults: [wiring_faults]"
  drt::check_drc -output_file $reports/final_drc.rpt

  save_stage final
  write_def $::results/final.def
  write_verilog $::results/final.v

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/final.spef
  read_spef $::results/final.spef
  report_stage final
}

# slow and fast corners, for the stages from the clock tree on
proc load_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

proc load_stage {stage} {
  load_liberty
  read_db $::results/$stage.odb
  read_constraints
}

# Behind the tree the port budgets count from its mean arrival, which the constraints read from this flag.
proc load_built_stage {stage} {
  load_corners
  read_db $::results/$stage.odb
  set ::clock_tree_built 1
  read_constraints
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
}

# Unconstrained endpoints, unclocked registers and loops. The spare flip-flops have their clock tied off on
# purpose, so the pins of spare cells are left out; a finding with no pin listed still fails.
proc check_constraints {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set findings {}
  set finding ""
  set items {}
  set spares 0
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {![string is space [string index $line 0]]} {
      if {$finding ne "" && ([llength $items] || !$spares)} {
        lappend findings $finding {*}$items
      }
      set finding $line
      set items {}
      set spares 0
    } elseif {[string first $::env(SPARE_PREFIX) [string trim $line]] == 0} {
      incr spares
    } else {
      lappend items $line
    }
  }
  if {$finding ne "" && ([llength $items] || !$spares)} {
    lappend findings $finding {*}$items
  }
  if {[llength $findings]} {
    puts [join $findings \n]
    error "timing is not fully constrained"
  }
}

# supply pins and grid in one piece
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "unconnected supply pins: [lrange $open 0 19]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# slack at each corner, limits, area and flavours of a stage
proc report_stage {stage} {
  set reports $::results/reports
  file mkdir $reports
  set out [open $reports/${stage}_summary.txt w]
  foreach corner {slow fast} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
      set slacks [regexp -all -inline {[-+]?\d+\.\d+} $text]
      puts $out "$corner [dict get {max setup min hold} $side] slack: [lindex [lsort -real $slacks] 0] ps"
    }
  }
  foreach side {max min} {
    with_output_to_variable text {report_tns -$side -digits 1}
    puts $out "tns $side: [string trim $text]"
  }
  with_output_to_variable text {report_design_area}
  puts $out [string trim $text]
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_clock_skew > $reports/${stage}_skew.txt
  report_clock_skew -hold >> $reports/${stage}_skew.txt

  # standard cells without taps, fill and decap, over the core less the macros
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp $::env(PHYSICAL_CELLS) [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set out [open $reports/${stage}_summary.txt a]
  puts $out [format "cell area %.1f um2, core %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $core_area $macro_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  close $out

  report_thresholds $reports/${stage}_thresholds.txt
  puts [exec cat $reports/${stage}_summary.txt]
}
