source flow/common.tcl
load_built_stage $::env(FINISH_INPUT)
finish_layout
