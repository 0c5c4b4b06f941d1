source flow/common.tcl
load_stage floorplan

# taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source $::env(GRID)
pdngen

# the process-monitor corridor lies in a gap between the straps that pdngen has just laid
if {[info exists ::env(CORRIDOR_LAYER)]} {
  source flow/corridor.tcl
}

check_supplies
save_stage grid
