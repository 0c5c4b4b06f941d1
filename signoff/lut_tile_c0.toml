include = "signoff/lut_tile.limits.toml"
name = "lut_tile_c0"
design = "designs/lut_tile.json"

[files]
synth = "build/lut_tile/c0/synth/lut_tile.v"
def = "build/lut_tile/c0/final.def"
gds = "build/lut_tile/c0/final.gds"

# revision C0 runs the core at 1.2 GHz
[[mode]]
name = "func"
sdc = ["constraints/lut_tile.sdc"]
vars = { CORE_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/lut_tile.sdc"]
vars = { CORE_PERIOD = "833.3" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# in the top's bench only
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

# The quantizer takes the cell index and the weight from u[10:2] of each difference, so the two least
# significant bits of each difference are not used.
[[allow]]
what = "unread_input"
names = ["diff_data[0]", "diff_data[1]", "diff_data[11]", "diff_data[12]", "diff_data[22]", "diff_data[23]"]
reason = "with 6 weight bits the quantizer uses bits 10 to 2 of each 11-bit difference"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"

# partition ports: the top's registers beside the tile take 40% of the period on each side
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the workload at the C0 period, which gives the power and the drop
[power]
workload = "test=workload +period_ns=0.8333"

# C0 target: 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.8333
