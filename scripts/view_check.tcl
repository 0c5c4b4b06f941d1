set reports $::env(VIEW_REPORTS)
file mkdir $reports

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(VIEW_TOP)

# constraints as a sign-off run wrote them out, in ns, ahead of the parasitics, which are read once
set_cmd_units -time ns -capacitance fF
read_sdc $::env(VIEW_SDC)
set_cmd_units -time ps -capacitance fF
foreach master $::env(VIEW_TYPICAL_ONLY) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}
foreach {path spef} $::env(VIEW_SPEFS) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
set_cmd_units -time ns

# the worst setup and hold slack over the paths through a pin, INF where none is timed
proc slacks {pin} {
  set found {}
  foreach side {max min} {
    set worst INF
    foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend found $worst
  }
  return $found
}

# Each line: the port, its direction and its setup and hold slack, for every port of the top or pin of a partition
# copy but the clocks.
set out [open $reports/slacks.tsv w]
foreach copy $::env(VIEW_COPIES) {
  set pins [expr {$copy eq "." ? [get_ports *] : [get_pins -of_objects [get_cells $copy]]}]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[file tail $name] in $::env(VIEW_CLOCK_PORTS)} continue
    puts $out [join [list $name [get_property $pin direction] {*}[slacks $pin]] \t]
  }
}
close $out
puts "VIEW session done"
