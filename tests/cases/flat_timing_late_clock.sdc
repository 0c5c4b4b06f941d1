# a setup uncertainty of a whole nanosecond, which no core path meets
set_clock_uncertainty -setup 1000.0 [get_clocks clk_core]
