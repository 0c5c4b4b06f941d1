include = ["signoff/zoom_top.limits.toml", "signoff/zoom_top_bumps.toml"]
name = "zoom_top_a1"
design = "designs/zoom_top_bypass.json"

[files]
synth = "build/zoom_top_bypass/synth/zoom_top.v"
def = "build/zoom_top/a1/final.def"
gds = "build/zoom_top/a1/final.gds"

# revision A1 runs the core at 1.08 GHz
[[mode]]
name = "func"
sdc = ["constraints/zoom_top.sdc", "constraints/zoom_top_bypass.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zoom_top.sdc", "constraints/zoom_top_bypass.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "lut_tile"
lef = "build/lut_tile/lut_tile.lef"
gds = "build/lut_tile/final.gds"
lib = { slow = "build/lut_tile/lut_tile_slow.lib", typical = "build/lut_tile/lut_tile_typical.lib", fast = "build/lut_tile/lut_tile_fast.lib" }
report = "build/levels/lut_tile/report.json"

[[macro]]
name = "classifier"
lef = "build/classifier/classifier.lef"
gds = "build/classifier/final.gds"
lib = { slow = "build/classifier/classifier_slow.lib", typical = "build/classifier/classifier_typical.lib", fast = "build/classifier/classifier_fast.lib" }
report = "build/levels/classifier/report.json"

# AHB-Lite burst and protection signals, which the slave does not use
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the register slave answers every transfer alike, whatever its burst type and protection"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ differ from IDLE and BUSY in bit 1 alone, and the slave takes NONSEQ and SEQ alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after synthesis"

# crossings, as the specification lists them
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the asynchronous core reset enters a three-stage synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.tbl_req", "u_ahb_regs.done_ack", "u_ahb_regs.error_ack"]
reason = "fabric requests and event acknowledges of the four-phase handshakes, as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_link.cfg_ack", "u_core_link.tbl_ack", "u_core_link.done_req", "u_core_link.error_req", "u_core_link.core_ready", "u_core_link.core_busy"]
reason = "core acknowledges, event requests and the ready and busy levels"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_word", "u_ahb_regs.tbl_word", "u_ahb_regs.tbl_addr", "spare_u_ahb_regs_0_0"]
reason = "configuration and table words held stable under their request, loaded by the core on the synchronized request; the metal-only ECO puts the held BYPASS bit of the configuration word on the spare flip-flop spare_u_ahb_regs_0_0"

# The bypass function is a metal-only ECO on the routed A0 layout, which keeps its base layers, pins and outline.
[frozen]
start = "build/zoom_top/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "revision A1 is a metal-only functional ECO on the routed A0 database"
