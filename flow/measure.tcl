source flow/common.tcl
load_lefs
load_liberty
read_verilog $::env(NETLIST)
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.4f [expr {double($value) / $::micron}]]
}
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# cell area and scan growth
set cell_area 0.0
set scan_growth 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros [format {{"name": %s, "master": %s, "width": %s, "height": %s}} \
      [quoted [$inst getName]] [quoted [$master getName]] [um [$master getWidth]] [um [$master getHeight]]]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> size flavour]} {
    incr flops
    set twin [$db findMaster SDFHx${size}_$flavour]
    set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

set ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend ports [format {{"name": %s, "direction": "%s"}} [quoted [$term getName]] [$term getIoType]]
}

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set out [open $results/measure.json w]
puts $out "{"
puts $out "  \"design\": \"$level\","
puts $out "  \"site\": {\"name\": \"[$site getName]\", \"width\": [um [$site getWidth]], \"height\": [um [$site getHeight]]},"
puts $out "  \"cell_area\": [format %.3f $cell_area],"
puts $out "  \"flops\": $flops,"
puts $out "  \"scan_growth\": [format %.3f $scan_growth],"
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $out "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $out "}"
close $out
