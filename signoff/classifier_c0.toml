include = "signoff/classifier.limits.toml"
name = "classifier_c0"
design = "designs/classifier.json"

[files]
synth = "build/classifier/c0/synth/classifier.v"
def = "build/classifier/c0/final.def"
gds = "build/classifier/c0/final.gds"

# revision C0 runs the core at 1.2 GHz
[[mode]]
name = "func"
sdc = ["constraints/classifier.sdc"]
vars = { CORE_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/classifier.sdc"]
vars = { CORE_PERIOD = "833.3" }

# in the top's bench only
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# in the top's bench only
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"

# partition ports: the top's registers beside the classifier take 40% of the period on each side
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
