`timescale 1ns/1ps

module reset_x_tb;

  localparam int SCAN_CHAINS = zoom_pkg::SCAN_CHAINS;
`ifdef BYPASS_FUNCTION
  localparam logic [31:0] ID_VALUE = 32'h5A4D0A01;
  localparam logic [31:0] CTRL_VALUE = 32'h3;
`else
  localparam logic [31:0] ID_VALUE = 32'h5A4D0A00;
  localparam logic [31:0] CTRL_VALUE = 32'h1;
`endif
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int WIDTH = 8;
  localparam int HEIGHT = 8;
  localparam int FRAME_LIMIT = 1000;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  // 1.08 GHz and 400 MHz, with unrelated phases
  always #0.463 clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #1.25 clk_fabric = ~clk_fabric;
  end

  logic [9:0]  in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_ready;
  logic [39:0] out_data;
  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic        out_ready = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  zoom_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_eol(out_eol),
    .out_ready(out_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cycles since each reset was released
  int core_cycle = 0;
  int fabric_cycle = 0;
  bit core_watch = 1'b0;
  bit fabric_watch = 1'b0;
  int failures = 0;
  int unknown_cycles [string];
  string first_seen [string];

  function automatic void watch(input string name, input logic [39:0] value, input string clock, input int cycle);
    if (!$isunknown(value))
      return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_seen[name] = $sformatf("%s cycle %0d after reset release (%0.3f ns)", clock, cycle, $realtime);
    end
    unknown_cycles[name]++;
  endfunction

  // outputs are sampled mid-cycle, away from the edges that move them
  always @(negedge clk_core) begin
    if (core_watch) begin
      core_cycle++;
      watch("in_ready", in_ready, "clk_core", core_cycle);
      watch("out_valid", out_valid, "clk_core", core_cycle);
      watch("out_sof", out_sof, "clk_core", core_cycle);
      watch("out_eol", out_eol, "clk_core", core_cycle);
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        watch($sformatf("scan_out[%0d]", chain), scan_out[chain], "clk_core", core_cycle);
`ifdef BYPASS_FUNCTION
      // BYPASS zeroes the residual, which the unloaded tables leave unknown, so a quad is
      // known only if the bypass registers without reset are
      if (out_valid === 1'b1)
        watch("out_data", out_data, "clk_core", core_cycle);
`endif
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_watch) begin
      fabric_cycle++;
      watch("ahb_hreadyout", ahb_hreadyout, "clk_fabric", fabric_cycle);
      watch("ahb_hresp", ahb_hresp, "clk_fabric", fabric_cycle);
      watch("irq", irq, "clk_fabric", fabric_cycle);
    end
  end

  // single read, address phase then data phase
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    do
      @(posedge clk_fabric);
    while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'b010;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    do
      @(posedge clk_fabric);
    while (ahb_hreadyout !== 1'b1);
  endtask

  // raster pixels of one frame
  task automatic send_frame();
    for (int row = 0; row < HEIGHT; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        in_valid <= 1'b1;
        in_data <= 10'(64 + 8 * row + column);
        in_sof <= row == 0 && column == 0;
        in_eol <= column == WIDTH - 1;
        do
          @(posedge clk_core);
        while (in_ready !== 1'b1);
      end
    end
    in_valid <= 1'b0;
    in_sof <= 1'b0;
    in_eol <= 1'b0;
  endtask

  int quads = 0;

  always @(posedge clk_core)
    if (out_valid === 1'b1 && out_ready === 1'b1)
      quads++;

  logic [31:0] id_read;
  int wait_cycles;

  initial begin
    // the registers must start unknown, or the run proves nothing
    #0.1;
    if (!$isunknown(ahb_hreadyout) || !$isunknown(in_ready))
      $fatal(1, "reset-x: FAIL the simulation does not start from unknown values");

    // both resets from the start, with the clocks running
    repeat (FABRIC_RESET_CYCLES)
      @(posedge clk_fabric);
    rst_fabric_n <= 1'b1;
    fabric_watch = 1'b1;

    // the core reset is released after the fabric reset, between edges
    repeat (CORE_RESET_CYCLES)
      @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    core_watch = 1'b1;

    repeat (IDLE_CYCLES)
      @(posedge clk_core);
    read_register(16'h0000, id_read);
    if (id_read !== ID_VALUE) begin
      $display("reset-x: FAIL ID read 0x%08h, expected 0x%08h", id_read, ID_VALUE);
      failures++;
    end

    // the first frame after the reset, with the least setup
    write_register(16'h0014, {3'b000, 13'(HEIGHT), 3'b000, 13'(WIDTH)});
    write_register(16'h0004, CTRL_VALUE);
    wait_cycles = 0;
    while (in_ready !== 1'b1 && wait_cycles < FRAME_LIMIT) begin
      @(posedge clk_core);
      wait_cycles++;
    end
    if (in_ready === 1'b1)
      send_frame();
    while (quads < WIDTH * HEIGHT && wait_cycles < FRAME_LIMIT) begin
      @(posedge clk_core);
      wait_cycles++;
    end
    if (quads != WIDTH * HEIGHT) begin
      $display("reset-x: FAIL %0d quads of the %0d x %0d frame came out", quads, WIDTH, HEIGHT);
      failures++;
    end
    repeat (TAIL_CYCLES)
      @(posedge clk_core);

    foreach (unknown_cycles[name]) begin
      $display("reset-x: FAIL %s is unknown from %s, in %0d sampled cycles", name, first_seen[name], unknown_cycles[name]);
      failures++;
    end
    if (failures != 0)
      $fatal(1, "reset-x: FAIL %0d faults", failures);
    $display("reset-x: PASS, control outputs known for %0d core and %0d fabric cycles after reset, %0d quads out, ID read 0x%08h", core_cycle, fabric_cycle, quads, id_read);
    $finish;
  end

  initial begin
    #4000;
    $fatal(1, "reset-x: FAIL time-out");
  end

endmodule
