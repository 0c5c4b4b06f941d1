# synthesis
THRESHOLDS = R L
BLACKBOXES =

# floorplan
UTILIZATION = 52
AREA_GROWTH = 12
ASPECT = 1.0
CORE_MARGIN = 1.08
DIE_GRID = 0.432 0.54
MACRO_PLAN = bank_pairs
BANK_PATTERN = bank\D*(\d)
BANK_CHANNEL = 10
MACRO_HALO = 2
SOUTH_BAND = 12
KEEPOUT_CORNER = north-east
KEEPOUT_SIZE = 16
PIN_EDGE = south
PIN_SIDES = *:south
PIN_LAYERS = south:M5
PIN_TRACKS = 0.012 0.048
PIN_SPAN = 0.8
PIN_SPREAD = scan_in* scan_out*
PIN_ORDER = scan_in* diff_valid diff_data* class_data* tbl_* rst_n scan_en clk_core res_valid res_data* scan_out*

# taps and grid
TAP_DISTANCE = 25
GRID = flow/grid_partition.tcl
STRAP_PITCH = 5.4

# scan
SCAN_CHAINS = 12
SCAN_MAX_FLOPS = 300

# spares
SPARE_GRID = 6 4
SPARE_UNITS = difference*:logic:1 table_word*:logic:1

# placement
PLACE_DENSITY = 0.60
CELL_PAD = 0
SETUP_MARGIN = 0
# Hold repair keeps 8 ps in hand. On the routed tile the flow read hold at FF up to 5.2 ps better than the sign-off
# did (ends under 40 ps), and 3 ps more covers the scatter between layouts and the tile's place in flat timing.
HOLD_MARGIN = 8
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# outline of A0, which the later full-layer revisions keep
A0_OUTLINE = 109.296 100.44
