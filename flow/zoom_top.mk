# synthesis
THRESHOLDS = R L
BLACKBOXES = lut_tile classifier

# floorplan
PARTITIONS = lut_tile classifier
MACRO_PLAN = top
ASPECT = 1.2 1.4
CORE_MARGIN = 1.08
DIE_GRID = 0.432 0.54
TILE_MASTER = lut_tile
CLASSIFIER_MASTER = classifier
LINE_BUFFER_MASTER = fakeram7_2048x39
TILE_ORIENTS = R0 MY MX R180
TILE_CHANNEL = 8
# The column channel between the west and east tiles carries the top's wires from the south strip to the channel
# under the classifier. It is as wide as the channel limit allows after snapping to sites, since at 8 um its
# global route left the top 20 ps worse off.
TILE_COLUMN_CHANNEL = 11.8
SOUTH_STRIP = 12
CLASS_CHANNEL = 10
NORTH_MARGIN = 10
WEST_MARGIN = 4
# the outline is fixed, so the wider column channel comes out of the east logic's allowance
EAST_LOGIC = 10.1
BUFFER_CHANNEL = 20
KEEPOUT_AT = 0.35 0.4
KEEPOUT = 40
MACRO_HALO = 2
# The pixel input stage stands beside its pins in the corner west of the classifier. Its input paths have 60% of
# the period, and from the east logic the wire along the north strip took them 40 to 60 ps past it.
INPUT_STAGE = u_input
INPUT_STAGE_WIDTH = 40
# The ensemble sum adds the residuals of all four tiles, from their south and north edges, and feeds the output
# stage in the east. Left to the placer it filled the column channel under the keep-out, where its adders, its
# clock gates' long branches and the hold buffers crowded each other.
SUM_STAGE = u_residual
SUM_STAGE_SIZE = 12 64
# In C0 the repair after the clock tree rebuffered in_valid and out_ready until logic hung on the port nets, which
# the sign-off fails, so C0 holds the port nets of the top.
C0_KEEP_PORT_BUFFERS = 1
# the scan ports of the south tiles (bits 0 to 23) lie on the south edge under them
PIN_SIDES = in_*:west out_*:east ahb_*:south irq:south scan_*[[][0-9][]]:south-west scan_*[[]1[0-9][]]:south-west \
  scan_*[[]2[0-3][]]:south-west *:north
PIN_SPREAD = scan_in* scan_out*
PIN_LAYERS = west:M4 east:M4 south:M5 north:M5
PIN_TRACKS = 0.012 0.048
PIN_ORDER = clk_core rst_core_n clk_fabric rst_fabric_n test_mode scan_en scan_in* scan_out* in_* out_* ahb_h* irq

# taps and grid
TAP_DISTANCE = 25
GRID = flow/grid_top.tcl
STRAP_PITCH = 5.4
UPPER_STRAP_PITCH = 5.4
BUMP_LAYER = M9
BUMP_PITCH = 50
BUMP_PAD = 16

# process-monitor corridor
# The SoC wires the monitor's signals on M7 from stacks of vias on the keep-out's centre line south to the die edge,
# so obstructions keep the top's router off 15 tracks there, eight signals with a free track between neighbours. The
# corridor runs over u_tile0, where the route of release 1.1 left 26 tracks free side by side in the strap gap nearest
# the keep-out's centre. In the nearest gap over u_tile1 it left 10, and the gaps over the channel between the two
# tiles carried 5,136 um of the top's M7 wire south of the centre line.
CORRIDOR_SETTINGS = CORRIDOR_LAYER CORRIDOR_SIGNALS CORRIDOR_TILE CORRIDOR_STACK_LAYERS CORRIDOR_STACK_LENGTH
CORRIDOR_LAYER = M7
CORRIDOR_SIGNALS = 8
CORRIDOR_TILE = u_tile0
CORRIDOR_STACK_LAYERS = M5 M6
CORRIDOR_STACK_LENGTH = 2

# scan
SCAN_CHAINS = 20
SCAN_FIRST_CHAIN = 60
SCAN_DOMAIN_CHAINS = clk_fabric:2
SCAN_MAX_FLOPS = 300
# The output stage's FIFO entries and base delay stages each have a clock gate, and their flops lie interleaved.
# Cut by place, chains crossed between gated branches at half their stitches, each crossing a hold repair, so the
# top's chains take the branches whole.
SCAN_STRIPS = branches

# tree buffers resized on the routed top (flow/clock_eco.tcl), each INSTANCE:CELL, for this layout only
# In A0 the leaf of the out_ready port register, which stands between the output stage and the credit counter of
# the input stage, reached it 48.5 ps after the mean of the core clock's port registers at SS, over the bound of
# 46.3 ps. A BUFx16f brings it 6.9 ps earlier.
CLOCK_RESIZES = clkbuf_leaf_69_clk_core:BUFx16f_ASAP7_75t_L
# In C0 the net from the root buffer of the window's near clock gate is routed round the congested channel
# crossing, 403 um for a 185 um span, and its far buffer saw a slew of 325 ps at SS against a limit of 320 ps. The
# strongest SLVT buffer drives it at 317 ps.
C0_CLOCK_RESIZES = clkbuf_0__05556_:BUFx24_ASAP7_75t_SL

# checks
CLOCK_PORTS = clk_core clk_fabric
EQUIV_HOLD = scan_en:0 test_mode:0

# spares
SPARE_GRID = 5 4
SPARE_UNITS = u_ahb_regs.*:logic:2 u_core_link.*:logic:1 u_input.*:logic:1 u_residual.*:bus:2 u_output.*:bus:1

# placement
PLACE_DENSITY = 0.60
CELL_PAD = 0
SETUP_MARGIN = 0
# C0's repair aims 20 ps over the period. On the first C0 top the sign-off read the path from u_fan0 into tile0
# 17.2 ps slower than the flow did, over 437 ps of wire and buffers.
C0_SETUP_MARGIN = 20
# Hold repair keeps 15 ps in hand. On the routed top of release 1.1 the flow read FF hold up to 6.9 ps better than
# the sign-off on paths from registers, but up to 12.8 ps better on paths from input ports, whose budgets the flow
# counts from the register nearest the mean arrival of both corners at once. 2 ps more covers the scatter between
# layouts.
HOLD_MARGIN = 15
# Repair aims 30 ps under the cells' slew limit of 320 ps, since the sign-off extraction reads the scan enable
# nets up to 3% slower than the flow's.
SLEW_LIMIT = 290
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
