read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# a cell in the keep-out corner
set cell [$block findInst [lindex [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? "" : [$inst getName]}}]] end]]
$cell setLocation [expr {[$die xMax] - 5 * $micron}] [expr {[$die yMax] - 5 * $micron}]

# bank 4 turned to face away from bank 0
set bank [$block findInst u_bank4.u_ram]
$bank setPlacementStatus PLACED
$bank setOrient MY

# a signal pin on the north edge
foreach pin [[$block findBTerm diff_valid] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set left [$box xMin]
  set width [$box getDX]
  set height [$box getDY]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $left [expr {[$die yMax] - $height}] [expr {$left + $width}] [$die yMax]
}

# a chain cut between two scan flops
foreach inst [$block getInsts] {
  set shift [$inst findITerm SI]
  if {$shift eq "NULL" || [$shift getNet] eq "NULL"} continue
  set driver [[$shift getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
    $shift disconnect
    break
  }
}

write_def $::env(FAULTY_DEF)
