read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# a cell in the channel crossing of the keep-out
set keepout [lindex [$block getBlockages] 0]
set centre_x [expr {([[$keepout getBBox] xMin] + [[$keepout getBBox] xMax]) / 2}]
set centre_y [expr {([[$keepout getBBox] yMin] + [[$keepout getBBox] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation $centre_x $centre_y
    break
  }
}

# the north-east tile turned so that its keep-out corner faces away
set tile [$block findInst u_tile3]
$tile setPlacementStatus PLACED
$tile setOrient R0

# a pixel input on the east edge
set die [$block getDieArea]
foreach pin [[$block findBTerm in_valid] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set bottom [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
}

write_def $::env(FAULTY_DEF)
