package zoom_pkg;

  // interpolation weight width, set after trial synthesis (4 to 6)
  localparam int WEIGHT_BITS = 6;

  localparam int PIXEL_BITS = 10;
  localparam int DIFF_BITS = 11;
  localparam int RES_BITS = 10;

  // output FIFO entries and initial credits
  localparam int FIFO_DEPTH = 40;

  // scan chains per level
  localparam int TILE_SCAN_CHAINS = 12;
  localparam int CLASS_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 20;
  localparam int SCAN_CHAINS = 4 * TILE_SCAN_CHAINS + CLASS_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
