# revisions A1 and B1, read after constraints/zoom_top.sdc

set crossing_bound 925.9
if {[info exists ::env(CORE_PERIOD)]} {
  set crossing_bound $::env(CORE_PERIOD)
}

# fabric to core
# The metal-only ECO puts the BYPASS bit of the held configuration word on a spare flip-flop and names the net that
# it drives eco_u_ahb_regs_cfg_word_51. The bit is held under the configuration handshake with the rest of the word,
# so it takes the word's bound.
set bypass_word [get_cells -of_objects [get_pins -of_objects [get_nets eco_u_ahb_regs_cfg_word_51] -filter "direction == output"]]
set_max_delay -ignore_clock_latency $crossing_bound -from $bypass_word -to [get_clocks clk_core]
# held word, see above
set_false_path -hold -from $bypass_word -to [get_clocks clk_core]
