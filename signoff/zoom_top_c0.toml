include = ["signoff/zoom_top.limits.toml", "signoff/zoom_top_bumps.toml"]
name = "zoom_top_c0"
# a full-layer revision, so the top takes in the bypass function of A1 and B1
design = "designs/zoom_top_bypass.json"

[files]
synth = "build/zoom_top/c0/synth/zoom_top.v"
def = "build/zoom_top/c0/final.def"
gds = "build/zoom_top/c0/final.gds"

# revision C0 runs the core at 1.2 GHz
[[mode]]
name = "func"
sdc = ["constraints/zoom_top.sdc", "constraints/zoom_top_c0.sdc"]
vars = { CORE_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/zoom_top.sdc", "constraints/zoom_top_c0.sdc"]
vars = { CORE_PERIOD = "833.3" }

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "lut_tile"
lef = "build/lut_tile/c0/lut_tile.lef"
gds = "build/lut_tile/c0/final.gds"
lib = { slow = "build/lut_tile/c0/lut_tile_slow.lib", typical = "build/lut_tile/c0/lut_tile_typical.lib", fast = "build/lut_tile/c0/lut_tile_fast.lib" }
report = "build/levels/lut_tile_c0/report.json"

[[macro]]
name = "classifier"
lef = "build/classifier/c0/classifier.lef"
gds = "build/classifier/c0/final.gds"
lib = { slow = "build/classifier/c0/classifier_slow.lib", typical = "build/classifier/c0/classifier_typical.lib", fast = "build/classifier/c0/classifier_fast.lib" }
report = "build/levels/classifier_c0/report.json"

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

# In func the scan inputs reach only the scan inputs of flip-flops that take D, and their setup is false there
# (constraints/zoom_top_c0.sdc), so the sign-off takes them as asynchronous.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in func, so no register takes a scan input; the equivalence check with scan_en at 0 finds the netlist equal to the RTL, which has no scan ports"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_word", "u_ahb_regs.tbl_word", "u_ahb_regs.tbl_addr"]
reason = "configuration and table words held stable under their request, loaded by the core on the synchronized request"

# the workload at the C0 period, which gives the power and the drop
[power]
workload = "test=workload +period_ns=0.8333"

# C0 target: 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.8333
