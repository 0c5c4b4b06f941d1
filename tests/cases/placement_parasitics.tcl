foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(PARASITICS_LIBS) {
  read_liberty $lib
}
read_def $::env(PARASITICS_DEF)
source $::env(PARASITICS_RC)
estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
