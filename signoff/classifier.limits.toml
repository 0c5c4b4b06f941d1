# classifier partition, revision A0
kind = "block"
kit = "asap7"
cells = 44000                      # twice the estimate of 22,000

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9259                 # 1.08 GHz
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0                  # of the 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline fixed at RTL freeze: 91.152 x 42.66 um at 58% utilization
[[goal]]
figure = "die_area_um2"
min = 3888.0
max = 3889.0
