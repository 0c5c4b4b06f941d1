# synthesis
THRESHOLDS = R L
BLACKBOXES =

# floorplan
UTILIZATION = 58
AREA_GROWTH = 6
ASPECT = 2.2
CORE_MARGIN = 1.08
DIE_GRID = 0.432 0.54
MACRO_PLAN = none
MACRO_HALO = 2
KEEPOUT_SIZE = 0
PIN_EDGE = south
PIN_SIDES = *:south
PIN_LAYERS = south:M5
PIN_TRACKS = 0.012 0.048
PIN_SPAN = 0.8
PIN_SPREAD = scan_in* scan_out*
PIN_ORDER = scan_in* col_valid col_first col_item col_frame col_data* cfg_* rst_n scan_en clk_core class_* scan_out*

# taps and grid
TAP_DISTANCE = 25
GRID = flow/grid_partition.tcl
STRAP_PITCH = 5.4

# scan
SCAN_CHAINS = 12
SCAN_MAX_FLOPS = 300

# spares
SPARE_GRID = 4 2
SPARE_UNITS = u_grade.*:logic:2 class_data*:logic:2

# placement
PLACE_DENSITY = 0.65
CELL_PAD = 0
SETUP_MARGIN = 0
# Hold repair keeps 6 ps in hand. On the routed classifier the flow read hold at FF up to 2.6 ps better than the
# sign-off did (ends under 40 ps), and 3 ps more covers the scatter between layouts and flat timing.
HOLD_MARGIN = 6
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# outline of A0, which the later full-layer revisions keep
A0_OUTLINE = 91.152 42.66
