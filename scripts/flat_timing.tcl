set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# cells first, since the first Liberty sets the units that the constraints are written in
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

proc read_parasitics {} {
  foreach {path spef} $::env(FLAT_SPEFS) {
    if {$path eq "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# Constraints written out by a sign-off run name their reference pins and are in ns and fF. They are read ahead of
# the parasitics, which are read once: a second reading with no timing between them doubles the wire loads.
# The source constraints find the mean clock arrival themselves, which needs the parasitics, and their set_load
# holds only once the parasitics are read again.
set effective [expr {$::env(FLAT_SDC_UNITS) eq "ns"}]
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
if {$effective} {
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(FLAT_SDC)
  set_cmd_units -time ps -capacitance fF
} else {
  read_parasitics
  read_sdc $::env(FLAT_SDC)
}
foreach extra $::env(FLAT_EXTRA_SDC) {
  read_sdc $extra
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# the partitions' SRAMs have one view only, derated by 10% each way as in their own constraints
foreach master $::env(FLAT_TYPICAL_ONLY) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

read_parasitics
set_cmd_units -time ns

# drivers of loaded nets that no parasitics reached, which a wrong instance path leaves
if {[llength $::env(FLAT_SPEFS)]} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    # a pin on no net, such as an unused output of a partition, loads nothing
    if {$net eq "NULL"} continue
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  set out [open $reports/unannotated.txt w]
  puts $out [join $loaded \n]
  close $out
  puts "FLAT $mode $corner unannotated [llength $loaded]"
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/hold_paths.txt
report_check_types -violators -digits 3 > $reports/violators.txt

puts [format "FLAT %s %s setup %.3f %.3f %d" $mode $corner [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]
puts [format "FLAT %s %s hold %.3f %.3f %d" $mode $corner [worst_slack -min] [total_negative_slack -min] [sta::endpoint_violation_count min]]
