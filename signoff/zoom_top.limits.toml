# zoom engine top level, revision A0
kind = "block"
kit = "asap7"
cells = 20000                      # twice the top's own estimate of 10,000

[timing]
max_delay_ns = 0.9259              # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9259                 # 1.08 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5                    # 400 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.05]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.0, 40.0]            # upstream noise-reduction stage is adjacent
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0.0, 50.0]            # write-back port is farther away
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0                  # of the 3% per rail; each partition keeps 1%

[power]
macro_mw.fakeram7_2048x39 = 1.5    # per SRAM at full rate

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_throughput_pct"    # FIGURE throughput_pct of the sustained workload
min = 100.0

# outline fixed at RTL freeze: 381.456 x 294.3 um, aspect 1.296
[[goal]]
figure = "die_area_um2"
min = 112262.0
max = 112263.0
