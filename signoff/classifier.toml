include = "signoff/classifier.limits.toml"
design = "designs/classifier.json"

[files]
synth = "build/classifier/synth/classifier.v"
def = "build/classifier/final.def"
gds = "build/classifier/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/classifier.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/classifier.sdc"]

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
