read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and signal wires without the supply grid
set block [ord::get_db_block]
set height [expr {[[$block getBBox] getDY] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / $::env(PICTURE_PIXELS)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
