source flow/common.tcl
load_corners
read_db $results/$::env(HOLD_LAYOUT).odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set out_dir $::env(HOLD_REPORTS)
file mkdir $out_dir

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# kind of a pin that a hold tree ends at
proc endpoint_kind {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    if {[regexp $::env(SRAM_CELLS) [$master getName]]} {
      return sram
    }
    return partition
  }
  if {[regexp $::env(FLOP_CELLS) [$master getName]]} {
    if {$pin eq "SI"} {
      return scan_in
    }
    if {$pin eq "D"} {
      return data_in
    }
    return flop_other
  }
  return logic
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# driver of a net, as a name and an instance (NULL for a port)
proc net_driver {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list [$port getName] NULL]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list none NULL]
  }
  return [list [term_name $driver] [$driver getInst]]
}

proc clock_net {inst} {
  foreach pin {CLK clk} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      return [[$term getNet] getName]
    }
  }
  return ""
}

proc unit_of {name} {
  return [lindex [split $name "./"] 0]
}

# walk a tree of hold buffers from its root net down to the pins that its buffers drive
proc walk_tree {net {inside 0}} {
  set buffers 0
  set ends {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[is_hold $inst]} {
      incr buffers
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lassign [walk_tree [$output getNet] 1] more more_ends
        incr buffers $more
        lappend ends {*}$more_ends
      }
    } elseif {$inside} {
      lappend ends $term
    }
  }
  return [list $buffers $ends]
}

# trees: a root net that feeds at least one hold buffer
set trees {}
set hold_names {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  lappend hold_names [$inst getName]
  set input [[$inst findITerm A] getNet]
  lassign [net_driver $input] driver_name driver_inst
  if {$driver_inst ne "NULL" && [is_hold $driver_inst]} continue
  if {[lsearch -exact $trees $input] < 0} {
    lappend trees $input
  }
}

# one line a tree: root driver, buffers, group, endpoints
set tree_file [open $out_dir/trees.tsv w]
puts $tree_file "root\tbuffers\tgroup\tends\tbranch\tunit"
set end_rows {}
foreach net $trees {
  lassign [net_driver $net] driver_name driver_inst
  lassign [walk_tree $net] buffers ends
  set kinds [lsort -unique [lmap term $ends {endpoint_kind $term}]]
  set group [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "several"}]
  set launch_clock [expr {$driver_inst eq "NULL" || [regexp {^input\d+$} [$driver_inst getName]] ? "port" : [clock_net $driver_inst]}]
  set branch same
  set unit same
  foreach term $ends {
    set capture_clock [clock_net [$term getInst]]
    if {$launch_clock eq "" || $capture_clock ne $launch_clock} {
      set branch other
    }
    if {[unit_of $driver_name] ne [unit_of [[$term getInst] getName]]} {
      set unit other
    }
    lappend end_rows [list [term_name $term] [endpoint_kind $term] $driver_name $launch_clock $capture_clock $buffers [llength $ends]]
  }
  if {$launch_clock in {"" port}} {
    set branch [expr {$launch_clock eq "" ? "none" : "port"}]
  }
  puts $tree_file "$driver_name\t$buffers\t$group\t[llength $ends]\t$branch\t$unit"
}
close $tree_file
puts "hold buffers: [llength $hold_names] in [llength $trees] trees"

# hold slack of each tree end at the fast corner on the flow's extraction of the routed layout, and before repair:
# the same path less the delay from the input of each run of hold buffers on it to the output of the run's last
proc path_fields {pin kind} {
  set side [expr {$kind eq "logic" ? "-through" : "-to"}]
  set ends [find_timing_paths $side $pin -path_delay min -scenes fast -group_path_count 1]
  if {![llength $ends]} {
    return [lrepeat 9 -]
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start [get_property [lindex $points 0] arrival]
  set launch $start
  set start_pin [get_property $end startpoint]
  if {![get_property $start_pin is_port]} {
    set clock_pin [get_pins -quiet [get_full_name [get_property $start_pin instance]]/CLK]
    if {[llength $clock_pin]} {
      set launch [get_property $clock_pin arrival_min_rise]
    }
  }
  set added 0.0
  set run_start ""
  set last_output ""
  foreach point $points {
    set point_pin [get_property $point pin]
    set held 0
    if {![get_property $point_pin is_port]} {
      set held [string match hold* [get_full_name [get_property $point_pin instance]]]
    }
    if {$held && $run_start eq ""} {
      set run_start [get_property $point arrival]
    }
    if {$held && [get_property $point_pin direction] eq "output"} {
      set last_output [get_property $point arrival]
    }
    if {!$held && $run_start ne ""} {
      set added [expr {$added + $last_output - $run_start}]
      set run_start ""
    }
  }
  set ps [lmap method {slack data_arrival_time target_clk_arrival margin data_required_time check_crpr} {expr {[$end $method] * 1e12}}]
  lassign $ps slack arrival capture hold required crpr
  set uncertainty [expr {$required - $capture - $hold - $crpr}]
  set values [list $slack [expr {$slack - $added}] $launch [expr {$start - $launch}] [expr {$arrival - $start - $added}] \
    $capture $hold $uncertainty $crpr]
  return [lmap value $values {format %.1f $value}]
}

read_spef $::env(HOLD_SPEF)
set all_file [open $out_dir/routed.tsv w]
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1] {
  puts $all_file "[get_full_name [get_property $end endpoint]]\t[format %.1f [expr {[$end slack] * 1e12}]]"
}
close $all_file

set end_file [open $out_dir/ends.tsv w]
puts $end_file "end\tkind\tlaunch\tlaunch_clock_net\tcapture_clock_net\ttree_buffers\ttree_ends\trouted_slack\tslack\tlaunch_clock\tclock_to_output\tdata_delay\tcapture_clock\thold_time\tuncertainty\tcrpr"
foreach row $end_rows {
  puts $end_file [join [concat $row [path_fields [lindex $row 0] [lindex $row 1]]] "\t"]
}
close $end_file
puts "hold table written to $out_dir"
