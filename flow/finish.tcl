source flow/common.tcl
load_built_stage route
finish_layout
