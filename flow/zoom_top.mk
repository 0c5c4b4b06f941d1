# synthesis
THRESHOLDS = R L
BLACKBOXES = lut_tile classifier

# scan
SCAN_CHAINS = 16
SCAN_MAX_FLOPS = 300

# placement
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
