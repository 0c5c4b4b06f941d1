source flow/common.tcl
load_built_stage route

# every row filled, decap first
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

set reports $results/reports
set faults [wiring_faults]
puts "wiring faults: $faults"
drt::check_drc -output_file $reports/final_drc.rpt

# the database and DEF before extraction, which drops the router's patches
save_stage final
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
