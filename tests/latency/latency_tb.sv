`timescale 1ns/1ps

module latency_tb;

  localparam int SCAN_CHAINS = zoom_pkg::SCAN_CHAINS;
  localparam int STAGES = 28;
  localparam int WIDTH = 8;
  localparam int HEIGHT = 8;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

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

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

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
    .out_ready(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    do
      @(posedge clk_fabric);
    while (ahb_hreadyout !== 1'b1);
  endtask

  // loads of the two registers, counted on their gated clocks
  int window_loads = 0;
  int average_loads = 0;

  always @(posedge dut.u_window.window_clk)
    window_loads++;

  always @(posedge dut.u_residual.average_clk)
    average_loads++;

  // edges are numbered from the start of the watch and read mid-cycle
  bit watch = 1'b0;
  int core_edge = 0;
  int window_seen = 0;
  int average_seen = 0;
  int item_windows = 0;
  int averages = 0;
  int window_edge = -1;
  int average_edge = -1;

  always @(negedge clk_core) begin
    if (watch) begin
      core_edge++;
      if (window_loads != window_seen && dut.u_window.window_item === 1'b1) begin
        item_windows++;
        window_edge = core_edge;
      end
      if (average_loads != average_seen) begin
        averages++;
        average_edge = core_edge;
      end
    end
    window_seen = window_loads;
    average_seen = average_loads;
  end

  // raster pixels up to the one that creates item (0, 0)
  task automatic send_pixel(input int row, input int column);
    in_valid <= 1'b1;
    in_data <= 10'(64 + 8 * row + column);
    in_sof <= row == 0 && column == 0;
    in_eol <= column == WIDTH - 1;
    do
      @(posedge clk_core);
    while (in_ready !== 1'b1);
    in_valid <= 1'b0;
  endtask

  int wait_cycles;
  int latency;

  initial begin
    repeat (8)
      @(posedge clk_fabric);
    rst_fabric_n <= 1'b1;
    repeat (16)
      @(posedge clk_core);
    rst_core_n <= 1'b1;

    write_register(16'h0014, {3'b000, 13'(HEIGHT), 3'b000, 13'(WIDTH)});
    write_register(16'h0004, 32'h0000_0001);
    wait_cycles = 0;
    while (in_ready !== 1'b1) begin
      @(posedge clk_core);
      wait_cycles++;
      if (wait_cycles > 1000)
        $fatal(1, "latency: FAIL the engine never became ready");
    end

    watch = 1'b1;
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < WIDTH; column++)
        send_pixel(row, column);
    end
    for (int column = 0; column < 3; column++)
      send_pixel(2, column);

    repeat (4 * STAGES)
      @(posedge clk_core);

    if (item_windows != 1)
      $fatal(1, "latency: FAIL %0d window loads with an item, expected 1", item_windows);
    if (averages != 1)
      $fatal(1, "latency: FAIL %0d averaging register loads, expected 1", averages);
    latency = average_edge - window_edge;
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != STAGES)
      $fatal(1, "latency: FAIL window register to averaging register in %0d core cycles, the pipeline has %0d", latency, STAGES);
    $display("latency: PASS, window register at edge %0d, averaging register at edge %0d, %0d core cycles", window_edge, average_edge, latency);
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "latency: FAIL time-out");
  end

endmodule
