set level $::env(LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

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
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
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
  source $::env(RC_SETTINGS)
}

proc load_stage {stage} {
  load_liberty
  read_db $::results/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
}

# unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  if {[string trim $report] ne ""} {
    puts $report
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
