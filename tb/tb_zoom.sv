module tb_zoom;
  import zoom_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // case file layout written by model/make_cases.py
  localparam int CASE_WORDS = 'h10000;
  localparam int TABLE_WORDS = 2048;
  localparam int FRAME_BASE = 16;
  localparam int FRAME_WORDS = 16;
  localparam int H_WEIGHT_BITS = 0;
  localparam int H_FRAMES = 1;
  localparam int H_LOAD_OFFSET = 2;
  localparam int H_LOAD_COUNT = 3;
  localparam int H_WRITE_OFFSET = 4;
  localparam int H_WRITE_COUNT = 5;
  localparam int F_FRAME_SIZE = 0;
  localparam int F_WIDTH = 1;
  localparam int F_HEIGHT = 2;
  localparam int F_STRENGTH = 3;
  localparam int F_COHERENCE = 4;
  localparam int F_PIXELS = 5;
  localparam int F_SEED = 6;
  localparam int F_EXPECTED = 7;
  localparam int F_ALTERNATE = 8;
  localparam int F_CHECK = 9;
  localparam int F_CHECK_ROWS = 10;
  localparam int CHECK_ROW_CRC = 1;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_FRAME_SIZE = 16'h0014;
  localparam logic [15:0] REG_STRENGTH = 16'h0018;
  localparam logic [15:0] REG_COHERENCE = 16'h001C;
  localparam logic [15:0] TABLE_BASE = 16'h4000;
  localparam logic [31:0] ID_VALUE = 32'h5A4D0A00;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h04380780;
  localparam logic [31:0] STRENGTH_RESET = 32'h00000100;
  localparam logic [31:0] COHERENCE_RESET = 32'h00000040;
  localparam logic [31:0] FRAME_SIZE_MASK = 32'h1FFF1FFF;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'd2;

  localparam int BUS_MAX = 32;
  localparam int BUS_OKAY = 0;
  localparam int BUS_ERROR = 1;
  localparam int BUS_ABORTED = 2;

  localparam real FABRIC_PERIOD = 2.5;
  // time allowed for a register value to reach the core
  localparam real CONFIG_SETTLE = 200.0;
  localparam real PROGRESS_LIMIT = 20000.0;
  localparam real RUN_LIMIT = 200000.0;
  localparam int ERROR_LIMIT = 60;

  // ports
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [9:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic in_eol = 1'b0;
  logic in_ready;
  logic [39:0] out_data;
  logic out_valid;
  logic out_sof;
  logic out_eol;
  logic out_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [zoom_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [zoom_pkg::SCAN_CHAINS-1:0] scan_out;

  // second bus slave, for wait states that are not the engine's own
  logic other_active = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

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
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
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

  // clocks
  real core_period = 0.9259;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // case data
  logic [63:0] case_data [0:CASE_WORDS-1];
  logic [63:0] table_data [0:TABLE_WORDS-1];
  string test_name = "";
  string then_name = "";
  bit chained = 1'b0;

  function automatic int header(int field);
    return int'(case_data[field]);
  endfunction

  function automatic int frame_field(int frame, int field);
    return int'(case_data[FRAME_BASE + FRAME_WORDS * frame + field]);
  endfunction

  function automatic logic [15:0] table_address(int index, bit high);
    logic [15:0] address;
    address = TABLE_BASE;
    address[13:11] = index[10:8];
    address[10:3] = index[7:0];
    address[2] = high;
    return address;
  endfunction

  // reporting
  int errors = 0;
  int first_errors = -1;
  realtime last_progress = 0.0;
  realtime test_start = 0.0;

  // tests of a chained run that the errors came from
  function automatic string error_origin();
    if (!chained)
      return "";
    if (first_errors < 0 || errors == first_errors)
      return $sformatf(" in %s", test_name);
    if (first_errors == 0)
      return $sformatf(" in %s", then_name);
    return $sformatf(": %0d in %s, %0d in %s", first_errors, test_name, errors - first_errors, then_name);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (stopped after %0d errors%s)", errors, error_origin());
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors%s)", errors, error_origin());
    $finish;
  endtask

  initial begin
    forever begin
      #(1000.0);
      if ($realtime - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no pixel, quad or bus transfer for %0.0f ns", $realtime - last_progress));
        finish_run();
      end
      if ($realtime - test_start > RUN_LIMIT) begin
        fail("watchdog: run time limit reached");
        finish_run();
      end
    end
  end

  // random numbers, the same in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(int limit);
    random_state = xorshift(random_state);
    return int'(random_state % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [31:0] crc_quad(logic [31:0] crc, logic [47:0] value);
    logic feedback;
    for (int b = 0; b < 48; b++) begin
      feedback = crc[0] ^ value[b];
      crc = crc >> 1;
      if (feedback)
        crc ^= 32'hEDB88320;
    end
    return crc;
  endfunction

  // wide frame pixels, repeated from model/make_cases.py
  function automatic logic [9:0] generated_pixel(int row, int column, logic [31:0] state);
    int value;
    value = 256 + ((3 * column + 7 * row) & 255);
    if (((column >> 5) & 1) == 1)
      value += 384;
    if (column < 3 && row >= 3)
      value = 40;
    value += int'(state >> 26) - 32;
    if (value < 0)
      value = 0;
    if (value > 1023)
      value = 1023;
    return value[9:0];
  endfunction

  // core clock monitors
  bit monitor_on = 1'b0;
  realtime core_edge_time = 0.0;
  int edges_low = 0;
  int edges_high = 0;
  bit core_reset_window = 1'b1;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(in_ready)
    if (monitor_on && $realtime - core_edge_time > 0.0005)
      fail($sformatf("in_ready changed to %b %0.3f ns after a rising clk_core edge", in_ready,
                     $realtime - core_edge_time));

  always @(out_valid)
    if (monitor_on && $realtime - core_edge_time > 0.0005)
      fail($sformatf("out_valid changed to %b %0.3f ns after a rising clk_core edge", out_valid,
                     $realtime - core_edge_time));

  // the same check by sampling in mid-cycle and at the next rising edge
  logic middle_ready;
  logic middle_valid;
  bit sampled = 1'b0;

  always @(negedge clk_core) begin
    middle_ready = in_ready;
    middle_valid = out_valid;
    sampled = 1'b1;
  end

  // output sink and scoreboard
  int expect_frame [$];
  int expect_mask [$];
  int frames_pending = 0;
  int sink_frame = -1;
  int sink_mask = 0;
  int sink_count = 0;
  int sink_items = 0;
  int sink_width = 0;
  int sink_errors [2];
  string sink_first [2];
  logic [31:0] sink_crc;
  string sink_row_start;
  int frames_checked = 0;
  int frames_abandoned = 0;
  int last_variant = 0;
  int quads_total = 0;
  realtime last_quad_time = 0.0;

  int ready_percent = 100;
  int stall_left = 0;
  int stall_output_eol_min = 0;
  int stall_output_eol_max = 0;
  int stall_frame_end = 0;
  int stall_input_eol = 0;

  bit hold_pending = 1'b0;
  logic [41:0] hold_value;

  function automatic void expect_push(int frame, int mask);
    expect_frame.push_back(frame);
    expect_mask.push_back(mask);
    frames_pending++;
  endfunction

  function automatic void sink_open();
    sink_frame = expect_frame.pop_front();
    sink_mask = expect_mask.pop_front();
    sink_count = 0;
    sink_width = frame_field(sink_frame, F_WIDTH);
    sink_items = sink_width * frame_field(sink_frame, F_HEIGHT);
    sink_errors[0] = 0;
    sink_errors[1] = 0;
    sink_first[0] = "";
    sink_first[1] = "";
    sink_crc = '1;
  endfunction

  function automatic void sink_close(bit complete);
    bit good;
    good = (sink_mask[0] && sink_errors[0] == 0) || (sink_mask[1] && sink_errors[1] == 0);
    if (!good) begin
      for (int v = 0; v < 2; v++)
        if (sink_mask[v])
          fail($sformatf("frame %0d: %0d of %0d quads differ from variant %s, first %s", sink_frame,
                         sink_errors[v], sink_count, v ? "B" : "A", sink_first[v]));
    end
    last_variant = sink_mask[0] && sink_errors[0] == 0 ? 0 : 1;
    if (complete)
      frames_checked++;
    else
      frames_abandoned++;
    sink_frame = -1;
    frames_pending--;
  endfunction

  function automatic void sink_take(logic [41:0] got);
    int row;
    int column;
    int offset;
    int rows;
    logic [41:0] want;
    logic [31:0] crc_expected;

    if (sink_frame < 0) begin
      if (expect_frame.size() == 0) begin
        fail($sformatf("unexpected quad %011h", got));
        return;
      end
      sink_open();
    end
    row = sink_count / sink_width;
    column = sink_count % sink_width;

    if (frame_field(sink_frame, F_CHECK) == CHECK_ROW_CRC) begin
      if (got[40] !== (sink_count == 0) || got[41] !== (column == sink_width - 1))
        fail($sformatf("frame %0d item (%0d, %0d): flags eol %b sof %b", sink_frame, row, column, got[41], got[40]));
      rows = frame_field(sink_frame, F_CHECK_ROWS);
      if (sink_count % (rows * sink_width) == 0)
        sink_row_start = $sformatf("%011h", got);
      else if (sink_count % (rows * sink_width) < 3)
        sink_row_start = {sink_row_start, $sformatf(" %011h", got)};
      sink_crc = crc_quad(sink_crc, {6'b0, got});
      if (column == sink_width - 1 && (row + 1) % rows == 0) begin
        crc_expected = case_data[frame_field(sink_frame, F_EXPECTED) + row / rows][31:0];
        if (~sink_crc !== crc_expected) begin
          sink_errors[0]++;
          fail($sformatf("frame %0d rows %0d to %0d: checksum %08h, expected %08h; first quads %s", sink_frame,
                         row + 1 - rows, row, ~sink_crc, crc_expected, sink_row_start));
        end
        sink_crc = '1;
      end
    end else begin
      for (int v = 0; v < 2; v++) begin
        offset = frame_field(sink_frame, v ? F_ALTERNATE : F_EXPECTED);
        if (offset != 0) begin
          want = case_data[offset + sink_count][41:0];
          if (got !== want) begin
            sink_errors[v]++;
            if (sink_errors[v] == 1)
              sink_first[v] = $sformatf("at %0.3f ns item (%0d, %0d): expected %011h, got %011h", $realtime, row,
                                        column, want, got);
            if (sink_mask == (1 << v) && sink_errors[v] <= 4)
              note($sformatf("mismatch frame %0d item (%0d, %0d): expected %011h, got %011h", sink_frame, row,
                             column, want, got));
          end
        end
      end
    end

    if (got[41] && stall_output_eol_max > 0)
      stall_left = random_between(stall_output_eol_min, stall_output_eol_max);
    sink_count++;
    if (sink_count == sink_items) begin
      if (stall_frame_end > 0)
        stall_left = stall_frame_end;
      sink_close(1'b1);
    end
  endfunction

  function automatic void sink_abandon(int frame);
    if (sink_frame == frame) begin
      sink_close(1'b0);
    end else if (expect_frame.size() > 0 && expect_frame[0] == frame) begin
      void'(expect_frame.pop_front());
      void'(expect_mask.pop_front());
      frames_pending--;
      frames_abandoned++;
    end
  endfunction

  always @(posedge clk_core) begin
    bit forbidden;

    if (rst_core_n === 1'b0) begin
      edges_low++;
      edges_high = 0;
    end else begin
      edges_high++;
    end
    forbidden = edges_low >= 4 && (rst_core_n === 1'b0 || edges_high <= 3);
    core_reset_window = rst_core_n === 1'b0 || (edges_low > 0 && edges_high <= 4);

    if (monitor_on) begin
      if (sampled && (in_ready !== middle_ready || out_valid !== middle_valid))
        fail($sformatf("in_ready %b and out_valid %b at the rising edge differ from %b and %b in mid-cycle",
                       in_ready, out_valid, middle_ready, middle_valid));
      if (forbidden && in_ready !== 1'b0)
        fail("in_ready high while the core is in reset");
      if (forbidden && out_valid !== 1'b0)
        fail("out_valid high while the core is in reset");
      if (!core_reset_window && (in_ready === 1'bx || out_valid === 1'bx))
        fail("in_ready or out_valid unknown");

      if (hold_pending && !core_reset_window) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell while out_ready was low");
        else if ({out_eol, out_sof, out_data} !== hold_value)
          fail($sformatf("output changed from %011h to %011h while out_ready was low", hold_value,
                         {out_eol, out_sof, out_data}));
      end

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        sink_take({out_eol, out_sof, out_data});
        quads_total++;
        last_quad_time = $realtime;
        last_progress = $realtime;
      end
      hold_pending = out_valid === 1'b1 && out_ready === 1'b0;
      hold_value = {out_eol, out_sof, out_data};
    end

    if (rst_core_n === 1'b1 && edges_high > 4)
      edges_low = 0;
  end

  always @(negedge clk_core) begin
    if (stall_left > 0) begin
      out_ready = 1'b0;
      stall_left--;
    end else begin
      out_ready = random_below(100) < ready_percent;
    end
  end

  // pixel source
  int gap_percent = 0;
  int horizontal_blank = 2;
  int vertical_lines = 2;
  bit source_abort = 1'b0;
  bit measure = 1'b0;
  int valid_cycles = 0;
  int accepted_pixels = 0;
  int source_frame = -1;
  int source_row = 0;
  int source_column = 0;
  int pixels_accepted = 0;
  realtime first_pixel_time = 0.0;
  int fault_sof_at = -1;
  int fault_eol_missing_row = -1;
  int fault_eol_extra_at = -1;

  task automatic idle_pixels(int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      in_valid = 1'b0;
      in_data = 10'(random_below(1024));
      in_sof = random_below(4) == 0;
      in_eol = random_below(4) == 0;
      @(posedge clk_core);
    end
  endtask

  // offers one pixel until it is taken, or until the limit when it is nonzero
  task automatic offer(logic [9:0] data, logic sof, logic eol, int limit, output bit taken);
    int cycles;
    @(negedge clk_core);
    in_valid = 1'b1;
    in_data = data;
    in_sof = sof;
    in_eol = eol;
    taken = 1'b0;
    cycles = 0;
    forever begin
      @(posedge clk_core);
      cycles++;
      if (measure)
        valid_cycles++;
      if (in_ready === 1'b1) begin
        taken = 1'b1;
        pixels_accepted++;
        last_progress = $realtime;
        if (measure) begin
          if (accepted_pixels == 0)
            first_pixel_time = $realtime;
          accepted_pixels++;
        end
        break;
      end
      if (source_abort || (limit > 0 && cycles >= limit))
        break;
    end
  endtask

  // the source and the bus master run as processes, so that their code is built once
  int source_requests = 0;
  int source_completions = 0;
  int source_request_frame = 0;
  int source_request_mask = 0;

  task automatic send_frame(int frame, int mask);
    source_request_frame = frame;
    source_request_mask = mask;
    source_requests++;
    wait (source_completions == source_requests);
  endtask

  initial begin
    forever begin
      wait (source_requests != source_completions);
      source_run(source_request_frame, source_request_mask);
      source_completions++;
    end
  end

  task automatic source_run(int frame, int mask);
    int width;
    int height;
    int pixels;
    logic [31:0] state;
    logic [9:0] value;
    bit sof;
    bit eol;
    bit taken;

    width = frame_field(frame, F_WIDTH);
    height = frame_field(frame, F_HEIGHT);
    pixels = frame_field(frame, F_PIXELS);
    state = frame_field(frame, F_SEED);
    expect_push(frame, mask);
    source_row = -1;
    source_column = -1;
    source_frame = frame;
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        if (pixels == 0) begin
          state = xorshift(state);
          value = generated_pixel(r, c, state);
        end else begin
          value = case_data[pixels + r * width + c][9:0];
        end
        while (gap_percent > 0 && random_below(100) < gap_percent)
          idle_pixels(1);
        sof = (r == 0 && c == 0) || r * width + c == fault_sof_at;
        eol = (c == width - 1 && r != fault_eol_missing_row) || r * width + c == fault_eol_extra_at;
        offer(value, sof, eol, 0, taken);
        if (!taken) begin
          @(negedge clk_core);
          in_valid = 1'b0;
          source_abort = 1'b0;
          source_frame = -1;
          return;
        end
        source_row = r;
        source_column = c;
        if (c == width - 1) begin
          if (stall_input_eol > 0 && stall_left < stall_input_eol)
            stall_left = stall_input_eol;
          idle_pixels(horizontal_blank);
        end
      end
    end
    idle_pixels(vertical_lines * (width + 2));
    source_abort = 1'b0;
    source_frame = -1;
  endtask

  // AHB-Lite master; drives on falling clk_fabric edges and samples on rising ones
  int bus_count = 0;
  logic [15:0] bus_addr [BUS_MAX];
  logic bus_write [BUS_MAX];
  logic [2:0] bus_size [BUS_MAX];
  logic [1:0] bus_trans [BUS_MAX];
  logic bus_sel [BUS_MAX];
  logic [31:0] bus_wdata [BUS_MAX];
  logic [31:0] bus_rdata [BUS_MAX];
  int bus_status [BUS_MAX];
  int bus_waits [BUS_MAX];
  int bus_phase = -1;
  int bus_phase_waits = 0;
  bit bus_locked = 1'b0;
  bit bus_finished = 1'b0;
  bit fabric_release_pending = 1'b0;
  int other_wait_states = 2;

  task automatic bus_lock();
    while (bus_locked)
      @(posedge clk_fabric);
    bus_locked = 1'b1;
  endtask

  function automatic string response_name(int status);
    case (status)
      BUS_OKAY: return "OKAY";
      BUS_ERROR: return "ERROR";
      default: return "no response";
    endcase
  endfunction

  function automatic void bus_unlock();
    bus_locked = 1'b0;
  endfunction

  function automatic void bus_clear();
    bus_count = 0;
  endfunction

  function automatic void bus_add(logic [15:0] address, logic write, logic [31:0] data, logic [2:0] size = WORD,
                                  logic select = 1'b1, logic [1:0] trans = NONSEQ);
    bus_addr[bus_count] = address;
    bus_write[bus_count] = write;
    bus_wdata[bus_count] = data;
    bus_size[bus_count] = size;
    bus_sel[bus_count] = select;
    bus_trans[bus_count] = trans;
    bus_status[bus_count] = BUS_ABORTED;
    bus_waits[bus_count] = 0;
    bus_rdata[bus_count] = 'x;
    bus_count++;
  endfunction

  function automatic void bus_address_phase(int index);
    ahb_hsel = bus_sel[index];
    ahb_haddr = bus_addr[index];
    ahb_htrans = bus_trans[index];
    ahb_hwrite = bus_write[index];
    ahb_hsize = bus_size[index];
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endfunction

  // idle cycles carry random address and control, which the slave must ignore
  function automatic void bus_idle_phase();
    ahb_hsel = random_below(2) == 1;
    ahb_haddr = 16'(random_below(65536));
    ahb_htrans = IDLE;
    ahb_hwrite = random_below(2) == 1;
    ahb_hsize = 3'(random_below(8));
  endfunction

  int bus_requests = 0;
  int bus_completions = 0;

  task automatic bus_run();
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  initial begin
    forever begin
      wait (bus_requests != bus_completions);
      bus_engine();
      bus_completions++;
    end
  end

  // transfer whose data phase a fabric reset cuts, with the master reset as well
  int cut_transfer = -1;
  logic [31:0] cut_wdata;

  task automatic bus_engine();
    int issued;
    int address;
    int data;
    int completed;
    bit ready;
    bit response;
    bit error_cycle;
    int other_left;

    issued = 0;
    address = -1;
    data = -1;
    completed = 0;
    error_cycle = 1'b0;
    other_left = 0;
    bus_finished = 1'b0;

    @(negedge clk_fabric);
    if (fabric_release_pending) begin
      rst_fabric_n = 1'b1;
      fabric_release_pending = 1'b0;
    end
    bus_address_phase(0);
    address = 0;
    issued = 1;

    while (completed < bus_count) begin
      @(posedge clk_fabric);
      if (rst_fabric_n !== 1'b1) begin
        bus_phase = -1;
        other_active = 1'b0;
        bus_finished = 1'b1;
        return;
      end
      ready = ahb_hready;
      response = other_active ? 1'b0 : ahb_hresp;
      if (other_active && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("slave not ready (%b) or ERROR (%b) in the data phase of another slave", ahb_hreadyout,
                       ahb_hresp));

      if (data >= 0) begin
        if (ready) begin
          bus_rdata[data] = ahb_hrdata;
          bus_status[data] = response ? BUS_ERROR : BUS_OKAY;
          if (response && !error_cycle)
            fail($sformatf("ERROR response at %04h without its first cycle", bus_addr[data]));
          if (!response && error_cycle)
            fail($sformatf("ERROR response at %04h ended with OKAY", bus_addr[data]));
          completed++;
          last_progress = $realtime;
        end else begin
          bus_waits[data]++;
          if (error_cycle)
            fail($sformatf("ERROR response at %04h longer than two cycles", bus_addr[data]));
          if (bus_waits[data] > 5000) begin
            fail($sformatf("transfer at %04h held for %0d cycles", bus_addr[data], bus_waits[data]));
            finish_run();
          end
        end
        error_cycle = !ready && response;
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("slave not ready (%b) or ERROR (%b) without a transfer", ahb_hreadyout, ahb_hresp));
      end

      if (ready) begin
        data = address;
        address = -1;
        bus_phase = data;
        bus_phase_waits = 0;
      end else begin
        bus_phase_waits++;
      end
      if (completed == bus_count)
        break;

      @(negedge clk_fabric);
      if (ready) begin
        other_active = data >= 0 && !bus_sel[data] && bus_trans[data] != IDLE;
        other_left = other_wait_states;
        ahb_hwdata = data >= 0 ? bus_wdata[data] : 32'(random_below(65536));
        if (issued < bus_count) begin
          bus_address_phase(issued);
          address = issued;
          issued++;
        end else begin
          bus_idle_phase();
        end
        if (data >= 0 && bus_trans[data] == IDLE) begin
          bus_status[data] = BUS_OKAY;
          completed++;
          data = -1;
        end
      end
      if (ready && data >= 0 && data == cut_transfer) begin
        rst_fabric_n = 1'b0;
        ahb_hwdata = cut_wdata;
        bus_idle_phase();
      end
      if (other_active) begin
        other_ready = other_left == 0;
        if (other_left > 0)
          other_left--;
      end
    end

    @(negedge clk_fabric);
    bus_idle_phase();
    other_active = 1'b0;
    other_ready = 1'b1;
    bus_phase = -1;
    bus_finished = 1'b1;
  endtask

  // register accesses, served by one process
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_CHECK = 2;

  bit access_busy = 1'b0;
  int access_requests = 0;
  int access_completions = 0;
  int access_kind;
  logic [15:0] access_address;
  logic [31:0] access_value;
  logic [31:0] access_mask;
  logic [31:0] access_result;

  task automatic access(int kind, logic [15:0] address, logic [31:0] value, logic [31:0] mask,
                        output logic [31:0] result);
    while (access_busy)
      @(posedge clk_fabric);
    access_busy = 1'b1;
    access_kind = kind;
    access_address = address;
    access_value = value;
    access_mask = mask;
    access_requests++;
    wait (access_completions == access_requests);
    result = access_result;
    access_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (access_requests != access_completions);
      bus_lock();
      bus_clear();
      bus_add(access_address, access_kind == ACCESS_WRITE, access_value);
      bus_run();
      access_result = bus_rdata[0];
      if (bus_status[0] != BUS_OKAY)
        fail($sformatf("%0s %04h: %0s", access_kind == ACCESS_WRITE ? "write to" : "read of", access_address,
                       response_name(bus_status[0])));
      else if (access_kind == ACCESS_CHECK && (access_result & access_mask) !== (access_value & access_mask))
        fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", access_address, access_result,
                       access_value, access_mask));
      bus_unlock();
      access_completions++;
    end
  end

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] result;
    access(ACCESS_WRITE, address, value, '1, result);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    access(ACCESS_READ, address, '0, '0, value);
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] result;
    access(ACCESS_CHECK, address, expected, mask, result);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count)
      @(posedge clk_fabric);
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic check_irq(logic expected);
    fabric_cycles(3);
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b", irq, expected));
  endtask

  // configuration
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_size = FRAME_SIZE_RESET;
  logic [31:0] shadow_strength = STRENGTH_RESET;
  logic [31:0] shadow_coherence = COHERENCE_RESET;
  logic [31:0] shadow_irq_enable = '0;

  function automatic void shadow_reset();
    shadow_ctrl = '0;
    shadow_size = FRAME_SIZE_RESET;
    shadow_strength = STRENGTH_RESET;
    shadow_coherence = COHERENCE_RESET;
    shadow_irq_enable = '0;
  endfunction

  task automatic settle();
    #(CONFIG_SETTLE);
  endtask

  task automatic set_enable(logic enable);
    reg_write(REG_CTRL, {31'b0, enable});
    shadow_ctrl = {31'b0, enable};
  endtask

  task automatic set_irq_enable(logic [1:0] enables);
    reg_write(REG_IRQ_ENABLE, {30'b0, enables});
    shadow_irq_enable = {30'b0, enables};
  endtask

  task automatic wait_pixel(int frame, int row, int column);
    wait (source_frame == frame && source_row == row && source_column == column);
  endtask

  task automatic configure(int frame, bit wait_settle = 1'b1, bit enable = 1'b1);
    bit changed;
    logic [31:0] size;
    changed = 1'b0;
    size = 32'(frame_field(frame, F_FRAME_SIZE));
    if (shadow_size !== size) begin
      reg_write(REG_FRAME_SIZE, size);
      shadow_size = size;
      changed = 1'b1;
    end
    if (shadow_strength !== 32'(frame_field(frame, F_STRENGTH))) begin
      shadow_strength = 32'(frame_field(frame, F_STRENGTH));
      reg_write(REG_STRENGTH, shadow_strength);
      changed = 1'b1;
    end
    if (shadow_coherence !== 32'(frame_field(frame, F_COHERENCE))) begin
      shadow_coherence = 32'(frame_field(frame, F_COHERENCE));
      reg_write(REG_COHERENCE, shadow_coherence);
      changed = 1'b1;
    end
    if (shadow_ctrl[0] !== enable) begin
      set_enable(enable);
      changed = 1'b1;
    end
    if (changed && wait_settle)
      settle();
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
      if (polls > 200) begin
        fail("CORE_READY never rose");
        finish_run();
      end
    end while (value[0] !== 1'b1);
  endtask

  task automatic wait_drained();
    wait (frames_pending == 0);
    core_cycles(60);
  endtask

  // table words
  // wait bound of a high half: 16 fabric and 48 core cycles, the slot wait of a
  // frame in progress, and twice that after a word that was abandoned
  bit table_abandoned = 1'b0;

  function automatic real table_wait_limit();
    real limit;
    limit = 16.0 * FABRIC_PERIOD + 48.0 * core_period;
    if (source_frame >= 0)
      limit += (frame_field(source_frame, F_WIDTH) + 2) * core_period;
    if (table_abandoned)
      limit *= 2.0;
    return limit;
  endfunction

  function automatic void check_table_wait(int transfer, real limit);
    if (bus_status[transfer] == BUS_OKAY && bus_waits[transfer] * FABRIC_PERIOD > limit)
      fail($sformatf("table write at %04h held for %0d wait states, more than %0.1f ns", bus_addr[transfer],
                     bus_waits[transfer], limit));
  endfunction

  task automatic table_write(int index, logic [63:0] value, output int status);
    real limit;
    bus_lock();
    bus_clear();
    bus_add(table_address(index, 1'b0), 1'b1, value[31:0]);
    bus_add(table_address(index, 1'b1), 1'b1, value[63:32]);
    limit = table_wait_limit();
    bus_run();
    if (bus_status[0] != BUS_OKAY && bus_status[0] != BUS_ABORTED)
      fail($sformatf("table low half %0d: %0s", index, response_name(bus_status[0])));
    status = bus_status[1];
    if (table_wait_limit() > limit)
      limit = table_wait_limit();
    check_table_wait(1, limit);
    table_abandoned = status != BUS_OKAY;
    bus_unlock();
  endtask

  task automatic table_write_checked(int index, logic [63:0] value);
    int status;
    table_write(index, value, status);
    if (status != BUS_OKAY)
      fail($sformatf("table word %0d: %0s", index, response_name(status)));
  endtask

  function automatic int write_index(int entry);
    if (entry >= header(H_WRITE_COUNT))
      fail($sformatf("table write %0d missing from the case file", entry));
    return int'(case_data[header(H_WRITE_OFFSET) + 2 * entry]);
  endfunction

  function automatic logic [63:0] write_value(int entry);
    return case_data[header(H_WRITE_OFFSET) + 2 * entry + 1];
  endfunction

  int table_high_waits = 0;

  // words go in batches, so that the next low half waits in its address phase
  task automatic load_table(int first, int last);
    int offset;
    int index;
    int n;
    real limit;
    offset = header(H_LOAD_OFFSET);
    n = first;
    while (n < last) begin
      bus_lock();
      bus_clear();
      while (n < last && bus_count < BUS_MAX) begin
        index = int'(case_data[offset + n]);
        bus_add(table_address(index, 1'b0), 1'b1, table_data[index][31:0]);
        bus_add(table_address(index, 1'b1), 1'b1, table_data[index][63:32]);
        n++;
      end
      limit = table_wait_limit();
      bus_run();
      if (table_wait_limit() > limit)
        limit = table_wait_limit();
      for (int t = 0; t < bus_count; t++) begin
        if (bus_status[t] != BUS_OKAY)
          fail($sformatf("table load at %04h: %0s", bus_addr[t], response_name(bus_status[t])));
        if (bus_waits[t] > table_high_waits)
          table_high_waits = bus_waits[t];
        check_table_wait(t, limit);
        table_abandoned = 1'b0;
      end
      bus_unlock();
    end
  endtask

  // resets
  task automatic core_reset_fall(real phase);
    @(posedge clk_core);
    #(phase * core_period);
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_rise(int cycles, real phase);
    repeat (cycles)
      @(posedge clk_core);
    #(phase * core_period);
    rst_core_n = 1'b1;
  endtask

  // the release waits for the next bus transfer, which takes its address phase in the same cycle
  task automatic fabric_reset_assert(int cycles);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_haddr = REG_IRQ_ENABLE;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = WORD;
    @(negedge clk_fabric);
    ahb_hwdata = 32'h3;
    ahb_htrans = IDLE;
    ahb_hsel = 1'b0;
    repeat (cycles) begin
      @(posedge clk_fabric);
      if (ahb_hreadyout !== 1'b1)
        fail("hreadyout low during the fabric reset");
      @(negedge clk_fabric);
    end
    shadow_reset();
    fabric_release_pending = 1'b1;
  endtask

  // first transfer after a fabric reset: CTRL.ENABLE, then the reset values
  task automatic fabric_reset_recover(bit check_values = 1'b1);
    set_enable(1'b1);
    if (fabric_release_pending)
      fail("fabric reset not released");
    reg_check(REG_CTRL, 32'h1);
    if (check_values) begin
      reg_check(REG_IRQ_ENABLE, '0);
      reg_check(REG_FRAME_SIZE, FRAME_SIZE_RESET);
      reg_check(REG_STRENGTH, STRENGTH_RESET);
      reg_check(REG_COHERENCE, COHERENCE_RESET);
      reg_check(REG_ID, ID_VALUE);
    end
  endtask

  task automatic check_reset_values();
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CTRL, '0);
    reg_check(REG_STATUS, '0, 32'hFFFF_FFFE);
    reg_check(REG_IRQ_STATUS, '0);
    reg_check(REG_IRQ_ENABLE, '0);
    reg_check(REG_FRAME_SIZE, FRAME_SIZE_RESET);
    reg_check(REG_STRENGTH, STRENGTH_RESET);
    reg_check(REG_COHERENCE, COHERENCE_RESET);
  endtask

  task automatic check_irq_status(logic [1:0] expected, bit clear = 1'b1);
    reg_check(REG_IRQ_STATUS, {30'b0, expected});
    check_irq(|(expected & shadow_irq_enable[1:0]));
    if (clear && expected != 2'b00) begin
      reg_write(REG_IRQ_STATUS, {30'b0, expected});
      reg_check(REG_IRQ_STATUS, '0);
      check_irq(1'b0);
    end
  endtask

  task automatic start_run();
    #(3.0 * core_period);
    monitor_on = 1'b1;
    fabric_cycles(4);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    #(4.0 * core_period);
    @(posedge clk_core);
    #(0.5 * core_period);
    rst_core_n = 1'b1;
    check_reset_values();
    wait_core_ready();
    set_irq_enable(2'b11);
  endtask

  task automatic end_run(logic [1:0] irq_expected);
    wait_drained();
    core_cycles(300);
    if (frames_pending != 0 || sink_frame >= 0)
      fail("frames still pending at the end");
    check_irq_status(irq_expected);
    note($sformatf("%0d frames checked, %0d abandoned, %0d quads, %0d pixels", frames_checked, frames_abandoned,
                   quads_total, pixels_accepted));
  endtask

  // both resets asserted and the bench as at time zero, for the second test of a run.
  // State added to the bench must be cleared here as well.
  task automatic restart_run();
    @(negedge clk_fabric);
    monitor_on = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    test_start = $realtime;
    last_progress = $realtime;

    // ports
    in_data = '0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    other_active = 1'b0;
    other_ready = 1'b1;

    // sink and scoreboard
    expect_frame.delete();
    expect_mask.delete();
    frames_pending = 0;
    sink_frame = -1;
    frames_checked = 0;
    frames_abandoned = 0;
    last_variant = 0;
    quads_total = 0;
    last_quad_time = 0.0;
    ready_percent = 100;
    stall_left = 0;
    stall_output_eol_min = 0;
    stall_output_eol_max = 0;
    stall_frame_end = 0;
    stall_input_eol = 0;
    hold_pending = 1'b0;

    // source
    gap_percent = 0;
    horizontal_blank = 2;
    vertical_lines = 2;
    source_abort = 1'b0;
    measure = 1'b0;
    valid_cycles = 0;
    accepted_pixels = 0;
    source_frame = -1;
    source_row = 0;
    source_column = 0;
    pixels_accepted = 0;
    first_pixel_time = 0.0;
    fault_sof_at = -1;
    fault_eol_missing_row = -1;
    fault_eol_extra_at = -1;

    // bus and configuration
    bus_phase = -1;
    bus_phase_waits = 0;
    fabric_release_pending = 1'b0;
    other_wait_states = 2;
    cut_transfer = -1;
    table_abandoned = 1'b0;
    table_high_waits = 0;
    shadow_reset();

    foreach (case_data[n])
      case_data[n] = 'x;
  endtask

  // runs

  task automatic run_workload();
    real throughput;
    realtime start;
    ready_percent = 100;
    gap_percent = 0;
    configure(0);
    measure = 1'b1;
    start = $realtime;
    $display("FIGURE frames_start_ns %0.1f", start);
    for (int f = 0; f < header(H_FRAMES); f++)
      send_frame(f, 1);
    measure = 1'b0;
    wait_drained();
    $display("FIGURE frames_end_ns %0.1f", $realtime);
    throughput = 100.0 * accepted_pixels / valid_cycles;
    $display("FIGURE throughput_pct %0.2f", throughput);
    $display("FIGURE cycles %0d", int'((last_quad_time - first_pixel_time) / core_period) + 1);
    if (accepted_pixels != valid_cycles)
      fail($sformatf("%0d pixels in %0d cycles with in_valid high", accepted_pixels, valid_cycles));
    end_run(2'b01);
  endtask

  task automatic run_backpressure();
    ready_percent = 60;
    gap_percent = 10;
    stall_output_eol_min = 20;
    stall_output_eol_max = 120;
    stall_frame_end = 300;
    stall_input_eol = 80;
    for (int f = 0; f < header(H_FRAMES); f++) begin
      configure(f);
      send_frame(f, 1);
    end
    end_run(2'b01);
  endtask

  task automatic run_sizes();
    ready_percent = 80;
    gap_percent = 20;
    for (int f = 0; f < header(H_FRAMES); f++) begin
      configure(f);
      reg_check(REG_FRAME_SIZE, 32'(frame_field(f, F_FRAME_SIZE)) & FRAME_SIZE_MASK);
      send_frame(f, 1);
    end
    end_run(2'b01);
  endtask

  task automatic run_wide();
    int last;
    int waits;
    last = header(H_FRAMES) - 1;
    ready_percent = 90;
    stall_input_eol = 100;
    stall_frame_end = 200;
    for (int f = 0; f < last; f++) begin
      configure(f);
      reg_check(REG_FRAME_SIZE, 32'(frame_field(f, F_FRAME_SIZE)));
      send_frame(f, 1);
    end
    wait_drained();

    // table words rewritten with their own values in a frame at full rate, whose
    // only free slots are the first two columns of each row
    ready_percent = 100;
    stall_input_eol = 0;
    stall_frame_end = 0;
    configure(last);
    fork
      send_frame(last, 1);
      begin
        wait_pixel(last, 2, 0);
        load_table(0, 4);
        waits = 0;
        for (int n = 0; n < bus_count; n++)
          if (bus_waits[n] > waits)
            waits = bus_waits[n];
        note($sformatf("table words written during the frame, held up to %0d wait states", waits));
      end
    join
    end_run(2'b01);
  endtask

  task automatic run_core_reset();
    int status;
    logic [31:0] value;
    real write_at [4];
    real release_after [4];
    int frame;
    bit taken;

    ready_percent = 100;
    check_irq_status(2'b00);

    // reset while streaming, then a new frame with other thresholds, written before
    // the reset, offered through the reset
    configure(0);
    fork
      send_frame(0, 1);
      begin
        wait_pixel(0, 0, 5);
        configure(1);
        wait_pixel(0, 10, 17);
        core_reset_fall(0.5);
        source_abort = 1'b1;
        core_cycles(4);
        sink_abandon(0);
        wait (source_frame < 0);
      end
    join
    fork
      send_frame(1, 1);
      begin
        core_cycles(20);
        reg_read(REG_STATUS, value);
        if (value[0] !== 1'b0)
          fail("CORE_READY high during a core reset");
        table_write(write_index(0), write_value(0), status);
        if (status != BUS_ERROR)
          fail($sformatf("table write during a core reset: %0s", response_name(status)));
        else if (bus_waits[1] > 2)
          fail($sformatf("ERROR to a table write during a core reset after %0d wait states", bus_waits[1]));
        core_reset_rise(10, 0.5);
        #(100.0);
        check_irq_status(2'b00);
      end
    join
    wait_drained();
    check_irq_status(2'b01);

    // reset while the output is stalled and the FIFO full
    configure(2);
    fork
      send_frame(2, 1);
      begin
        wait_pixel(2, 3, 0);
        stall_left = 100000;
        core_cycles(200);
        if (in_ready !== 1'b0)
          fail("in_ready high with the output stalled for 200 cycles");
        core_reset_fall(0.3);
        source_abort = 1'b1;
        core_cycles(4);
        sink_abandon(2);
        core_reset_rise(8, 0.7);
        wait (source_frame < 0);
        core_cycles(20);
        stall_left = 0;
      end
    join
    ready_percent = 70;
    send_frame(3, 1);
    wait_drained();
    check_irq_status(2'b01);

    // the table word answered with ERROR
    ready_percent = 100;
    wait_core_ready();
    configure(4);
    send_frame(4, 3);
    wait_drained();
    table_write_checked(write_index(0), write_value(0));
    send_frame(4, 2);
    wait_drained();
    table_write_checked(write_index(1), write_value(1));
    send_frame(4, 1);
    wait_drained();
    check_irq_status(2'b01);

    // resets of the minimum length, the second while items stream. The first clears
    // the frame bit, so the abandoned frame and the next one both carry bit 1, and
    // the next one must still take its own thresholds.
    core_reset_fall(0.5);
    core_reset_rise(4, 0.5);
    wait_core_ready();
    configure(5);
    fork
      send_frame(5, 1);
      begin
        wait_pixel(5, 6, 10);
        core_reset_fall(0.5);
        source_abort = 1'b1;
        core_reset_rise(4, 0.5);
        sink_abandon(5);
        wait (source_frame < 0);
      end
    join
    configure(6);
    wait_core_ready();
    send_frame(6, 1);
    wait_drained();
    check_irq_status(2'b01);

    // size and thresholds written during a long core reset, early, late and just before
    // the release. The earliest write comes 70 ns after the fall, past the crossing time,
    // so the fabric's request holds the old word by then. The frame offered through the
    // reset must still take the new one.
    write_at = '{70.0, 300.0, 380.0, 380.0};
    release_after = '{300.0, 60.0, 3.0, 0.0};
    foreach (write_at[n]) begin
      frame = 7 + n % 2;
      core_reset_fall(0.5);
      fork
        begin
          core_cycles(6);
          send_frame(frame, 1);
        end
        begin
          #(write_at[n]);
          configure(frame, 1'b0);
          #(release_after[n]);
          rst_core_n = 1'b1;
        end
      join
      wait_drained();
    end

    // ENABLE cleared during the reset holds back the pixel offered through it
    core_reset_fall(0.5);
    fork
      begin
        core_cycles(6);
        offer(10'(case_data[frame_field(7, F_PIXELS)][9:0]), 1'b1, 1'b0, 1000, taken);
        if (taken)
          fail("pixel taken after a core reset during which CTRL.ENABLE was written 0");
      end
      begin
        #(70.0);
        configure(7, 1'b0, 1'b0);
        #(300.0);
        rst_core_n = 1'b1;
      end
    join
    wait_core_ready();
    fork
      send_frame(7, 1);
      set_enable(1'b1);
    join
    wait_drained();

    // firmware order: registers during the reset, release, CORE_READY, then the frame.
    // CORE_READY crosses to the fabric after in_ready has risen, so an idle enabled
    // engine must be ready by the time the read returns.
    core_reset_fall(0.5);
    #(300.0);
    configure(8, 1'b0);
    rst_core_n = 1'b1;
    wait_core_ready();
    @(negedge clk_core);
    if (in_ready !== 1'b1)
      fail("in_ready low with CORE_READY read high and ENABLE set");
    send_frame(8, 1);
    end_run(2'b01);
  endtask

  // table word cut by a fabric reset after some wait states of its high half
  task automatic interrupted_table_write(int index, logic [63:0] value, int waits, output int status);
    bus_finished = 1'b0;
    fork
      table_write(index, value, status);
      begin
        wait ((bus_phase == 1 && bus_phase_waits >= waits) || bus_finished);
        fabric_reset_assert(4);
      end
    join
    fabric_reset_recover(1'b0);
  endtask

  task automatic run_fabric_reset();
    int status;
    int index;
    int stop;

    // reset in the middle of the table load
    stop = header(H_LOAD_COUNT) / 2;
    load_table(0, stop);
    index = int'(case_data[header(H_LOAD_OFFSET) + stop]);
    interrupted_table_write(index, table_data[index], 2, status);
    set_irq_enable(2'b11);
    table_write_checked(index, table_data[index]);
    load_table(stop + 1, header(H_LOAD_COUNT));

    // reset in mid-frame: the frame goes on with its own configuration
    ready_percent = 85;
    configure(0);
    fork
      send_frame(0, 1);
      begin
        wait_pixel(0, 8, 0);
        fabric_reset_assert(5);
        fabric_reset_recover();
        reg_check(REG_IRQ_STATUS, '0);
        set_irq_enable(2'b11);
      end
    join
    wait_drained();
    check_irq_status(2'b01);

    configure(1);
    send_frame(1, 1);
    wait_drained();
    check_irq_status(2'b01);

    // table word cut at each point of its handshake
    for (int waits = 0; waits < 16; waits++) begin
      table_write_checked(write_index(1), write_value(1));
      interrupted_table_write(write_index(0), write_value(0), waits, status);
      configure(2);
      send_frame(2, status == BUS_OKAY ? 2 : 3);
      wait_drained();
      note($sformatf("fabric reset after %0d wait states of a table write: %0s, word %0s", waits,
                     response_name(status), last_variant ? "written" : "kept"));
    end
    table_write_checked(write_index(0), write_value(0));
    send_frame(2, 2);
    set_irq_enable(2'b11);
    end_run(2'b01);
  endtask

  task automatic run_table_reset();
    int status;
    int okay;
    int error;
    int written;
    int span;

    ready_percent = 100;
    configure(0);
    send_frame(0, 1);
    wait_drained();

    // the wait states of an undisturbed write give the span to cover
    table_write_checked(write_index(0), write_value(0));
    span = 2 * bus_waits[1] + 4;
    send_frame(0, 2);
    wait_drained();

    okay = 0;
    error = 0;
    written = 0;
    for (int step = 0; step < 24; step++) begin
      table_write_checked(write_index(1), write_value(1));
      fork
        table_write(write_index(0), write_value(0), status);
        begin
          wait (bus_phase == 1);
          #(step * span * FABRIC_PERIOD / 24.0);
          #(0.1 + 0.37 * (step % 3));
          rst_core_n = 1'b0;
          core_reset_rise(6, 0.5);
        end
      join
      wait_core_ready();
      if (status == BUS_OKAY) begin
        okay++;
        send_frame(0, 2);
        wait_drained();
      end else begin
        error++;
        send_frame(0, 3);
        wait_drained();
        written += last_variant;
        table_write_checked(write_index(0), write_value(0));
        send_frame(0, 2);
        wait_drained();
      end
    end
    note($sformatf("table writes cut by a core reset: %0d answered OKAY, %0d answered ERROR (%0d of them written)",
                   okay, error, written));
    if (okay == 0 || error == 0)
      fail("the core reset sweep did not give both responses");

    // a fabric reset withdraws the request, so the core cannot take the word again,
    // and a reset of the minimum length meets the write on its way down the tiles
    written = 0;
    for (int step = 0; step < 24; step++) begin
      table_write_checked(write_index(1), write_value(1));
      fork
        table_write(write_index(0), write_value(0), status);
        begin
          wait (bus_phase == 1);
          core_cycles(step);
          fork
            begin
              core_cycles(6);
              core_reset_fall(0.5);
              core_reset_rise(4, 0.5);
            end
            fabric_reset_assert(4);
          join
        end
      join
      fabric_reset_recover(1'b0);
      set_irq_enable(2'b11);
      configure(0);
      wait_core_ready();
      send_frame(0, 3);
      wait_drained();
      written += last_variant;
    end
    note($sformatf("table writes cut by both resets: %0d of 24 written", written));
    if (written == 0 || written == 24)
      fail("the sweep of both resets did not cross the write");
    table_write_checked(write_index(0), write_value(0));
    send_frame(0, 2);
    end_run(2'b01);
  endtask

  // a fabric reset that cuts the data phase of a low-half write, so that the bus then
  // carries another value, and the next high half must still go out with the low half before
  task automatic run_table_low_reset();
    int entry;
    int cycles;
    logic [63:0] word;
    real limit;

    ready_percent = 100;
    for (int round = 0; round < header(H_FRAMES); round++) begin
      entry = 4 * round;
      word = write_value(entry + 3);
      cycles = 2 + round % 3;

      // low half A, then low half B cut after its address phase
      bus_lock();
      bus_clear();
      bus_add(table_address(write_index(entry), 1'b0), 1'b1, write_value(entry)[31:0]);
      bus_add(table_address(write_index(entry + 1), 1'b0), 1'b1, write_value(entry + 1)[31:0]);
      cut_transfer = 1;
      cut_wdata = write_value(entry + 2)[31:0];
      bus_run();
      cut_transfer = -1;
      bus_expect(0, BUS_OKAY);
      bus_expect(1, BUS_ABORTED);
      if (rst_fabric_n !== 1'b0)
        fail("fabric reset not low at the end of the cut data phase");

      repeat (cycles - 1) begin
        @(negedge clk_fabric);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0)
          fail($sformatf("in a fabric reset hreadyout is %b, hresp %b and irq %b", ahb_hreadyout, ahb_hresp,
                         irq));
        @(posedge clk_fabric);
      end

      // high half H in the first cycle after the release
      shadow_reset();
      fabric_release_pending = 1'b1;
      bus_clear();
      bus_add(table_address(write_index(entry + 3), 1'b1), 1'b1, word[63:32]);
      limit = table_wait_limit();
      bus_run();
      bus_expect(0, BUS_OKAY);
      check_table_wait(0, limit);
      bus_unlock();
      note($sformatf("fabric reset of %0d cycles in a low-half data phase, then table word %016h", cycles, word));

      fabric_reset_recover();
      set_irq_enable(2'b11);
      configure(round);
      send_frame(round, 1);
      if (round + 1 < header(H_FRAMES)) begin
        wait_drained();
        check_irq_status(2'b01);
      end
    end
    end_run(2'b01);
  endtask

  task automatic run_flags();
    bit taken;
    logic [31:0] value;

    ready_percent = 90;
    gap_percent = 5;

    configure(0);
    send_frame(0, 1);
    wait_drained();
    check_irq_status(2'b01);

    // pixels without in_sof while idle are taken and dropped
    set_irq_enable(2'b10);
    for (int n = 0; n < 3; n++) begin
      offer(10'(100 * n), 1'b0, n == 2, 8, taken);
      if (!taken)
        fail("pixel without in_sof not taken while idle");
    end
    idle_pixels(20);
    core_cycles(100);
    check_irq_status(2'b10);

    fault_sof_at = 3 * 26 + 7;
    configure(1);
    send_frame(1, 1);
    fault_sof_at = -1;
    wait_drained();
    check_irq_status(2'b11);

    fault_eol_missing_row = 4;
    configure(2);
    send_frame(2, 1);
    fault_eol_missing_row = -1;
    wait_drained();
    check_irq_status(2'b11);

    fault_eol_extra_at = 6 * 26 + 11;
    configure(3);
    send_frame(3, 1);
    fault_eol_extra_at = -1;
    wait_drained();
    check_irq_status(2'b11);

    // no transfer while disabled
    configure(4, 1'b1, 1'b0);
    offer(10'(case_data[frame_field(4, F_PIXELS)][9:0]), 1'b1, 1'b0, 300, taken);
    if (taken)
      fail("pixel taken while CTRL.ENABLE is 0");
    fork
      send_frame(4, 1);
      set_enable(1'b1);
    join
    wait_drained();
    check_irq_status(2'b01);

    // table write during a frame, to a word that only the next frame reads
    configure(5);
    fork
      send_frame(5, 1);
      begin
        wait_pixel(5, 5, 0);
        reg_check(REG_STATUS, 32'h3);
        table_write_checked(write_index(0), write_value(0));
      end
    join
    configure(6);
    fork
      send_frame(6, 1);
      begin
        wait_pixel(6, 3, 0);
        set_enable(1'b0);
      end
    join
    wait_drained();
    reg_check(REG_STATUS, 32'h1);
    check_irq_status(2'b01);

    configure(7, 1'b1, 1'b0);
    offer(10'(case_data[frame_field(7, F_PIXELS)][9:0]), 1'b1, 1'b0, 200, taken);
    if (taken)
      fail("pixel taken while CTRL.ENABLE is 0");
    fork
      send_frame(7, 1);
      set_enable(1'b1);
    join
    end_run(2'b01);
  endtask

  task automatic bus_expect(int index, int status, logic [31:0] rdata = '0, bit check_data = 1'b0);
    if (bus_status[index] != status)
      fail($sformatf("transfer %0d at %04h: %0s, expected %0s", index, bus_addr[index],
                     response_name(bus_status[index]), response_name(status)));
    if (check_data && bus_rdata[index] !== rdata)
      fail($sformatf("transfer %0d at %04h: read %08h, expected %08h", index, bus_addr[index], bus_rdata[index],
                     rdata));
  endtask

  task automatic run_registers();
    logic [15:0] unmapped [10];
    logic [15:0] aliases [3];
    logic [15:0] writable [5];
    logic [31:0] masks [5];
    logic [31:0] value;
    int status;

    ready_percent = 100;
    unmapped = '{16'h0020, 16'h003C, 16'h0100, 16'h1004, 16'h2008, 16'h3FFC, 16'h8004, 16'hC004, 16'hC018,
                 16'hFFFC};
    aliases = '{16'h0000, 16'h8000, 16'hC000};
    writable = '{REG_CTRL, REG_IRQ_ENABLE, REG_FRAME_SIZE, REG_STRENGTH, REG_COHERENCE};
    masks = '{32'h1, 32'h3, FRAME_SIZE_MASK, 32'hFFFF, 32'hFF};

    // reads of unmapped offsets and of the table window
    foreach (unmapped[n])
      reg_check(unmapped[n], '0);
    reg_check(TABLE_BASE, '0);
    reg_check(TABLE_BASE + 16'h4, '0);
    reg_check(16'h7FFC, '0);
    reg_check(table_address(write_index(0), 1'b1), '0);

    // field masks
    foreach (writable[n]) begin
      reg_write(writable[n], '1);
      reg_check(writable[n], masks[n]);
      reg_write(writable[n], 32'hA5A5_5A5A);
      reg_check(writable[n], 32'hA5A5_5A5A & masks[n]);
    end
    foreach (writable[n])
      reg_write(writable[n], '0);
    shadow_ctrl = '0;
    shadow_irq_enable = '0;
    shadow_size = '0;
    shadow_strength = '0;
    shadow_coherence = '0;

    // read-only and unmapped writes change nothing
    reg_write(REG_ID, '0);
    reg_check(REG_ID, ID_VALUE);
    reg_write(REG_STATUS, '1);
    reg_check(REG_STATUS, 32'h1);
    reg_write(REG_IRQ_STATUS, '1);
    reg_check(REG_IRQ_STATUS, '0);
    set_enable(1'b1);
    foreach (unmapped[n])
      reg_write(unmapped[n], '0);
    reg_check(REG_CTRL, 32'h1);
    foreach (aliases[n]) begin
      reg_write(aliases[n] | (table_address(write_index(0), 1'b0) & 16'h3FFF), write_value(0)[31:0]);
      reg_write(aliases[n] | (table_address(write_index(0), 1'b1) & 16'h3FFF), write_value(0)[63:32]);
    end

    // byte, halfword, doubleword and unaligned accesses
    bus_lock();
    bus_clear();
    bus_add(REG_CTRL, 1'b1, 32'h0, 3'd0);
    bus_add(REG_CTRL, 1'b1, 32'h0, 3'd1);
    bus_add(REG_CTRL + 16'h2, 1'b1, 32'h0, WORD);
    bus_add(REG_CTRL + 16'h1, 1'b1, 32'h0, 3'd0);
    bus_add(REG_CTRL, 1'b1, 32'h0, 3'd3);
    bus_add(REG_ID, 1'b0, 32'h0, 3'd0);
    bus_add(REG_ID + 16'h2, 1'b0, 32'h0, WORD);
    bus_add(REG_CTRL, 1'b0, 32'h0, WORD);
    bus_add(table_address(write_index(0), 1'b0), 1'b1, write_value(0)[31:0], WORD);
    bus_add(table_address(write_index(0), 1'b1), 1'b1, write_value(0)[63:32], 3'd1);
    bus_add(table_address(write_index(0), 1'b1) + 16'h1, 1'b1, write_value(0)[63:32], WORD);
    bus_add(REG_IRQ_ENABLE, 1'b1, 32'h2, WORD);
    bus_add(REG_IRQ_ENABLE, 1'b0, 32'h0, WORD);
    bus_run();
    for (int n = 0; n < 7; n++)
      bus_expect(n, BUS_ERROR);
    bus_expect(7, BUS_OKAY, 32'h1, 1'b1);
    bus_expect(8, BUS_OKAY);
    bus_expect(9, BUS_ERROR);
    bus_expect(10, BUS_ERROR);
    bus_expect(11, BUS_OKAY);
    bus_expect(12, BUS_OKAY, 32'h2, 1'b1);
    bus_unlock();
    shadow_irq_enable = 32'h2;

    // back-to-back writes and reads, with a sequential transfer
    bus_lock();
    bus_clear();
    bus_add(REG_STRENGTH, 1'b1, 32'h0000_1234);
    bus_add(REG_COHERENCE, 1'b1, 32'h0000_0056, WORD, 1'b1, SEQ);
    bus_add(REG_STRENGTH, 1'b0, '0);
    bus_add(REG_COHERENCE, 1'b0, '0, WORD, 1'b1, SEQ);
    bus_add(REG_ID, 1'b0, '0);
    bus_add(REG_IRQ_ENABLE, 1'b1, 32'h3);
    bus_add(REG_IRQ_ENABLE, 1'b0, '0);
    bus_add(REG_STRENGTH, 1'b1, STRENGTH_RESET);
    bus_add(REG_COHERENCE, 1'b1, COHERENCE_RESET);
    bus_add(REG_FRAME_SIZE, 1'b1, 32'(frame_field(0, F_FRAME_SIZE)));
    bus_add(REG_FRAME_SIZE, 1'b0, '0);
    bus_run();
    bus_expect(2, BUS_OKAY, 32'h1234, 1'b1);
    bus_expect(3, BUS_OKAY, 32'h56, 1'b1);
    bus_expect(4, BUS_OKAY, ID_VALUE, 1'b1);
    bus_expect(6, BUS_OKAY, 32'h3, 1'b1);
    bus_expect(10, BUS_OKAY, 32'(frame_field(0, F_FRAME_SIZE)), 1'b1);
    bus_unlock();
    shadow_irq_enable = 32'h3;
    shadow_strength = STRENGTH_RESET;
    shadow_coherence = COHERENCE_RESET;
    shadow_size = 32'(frame_field(0, F_FRAME_SIZE));

    // wait states of another slave hold this slave's address phase
    for (int waits = 1; waits < 4; waits++) begin
      other_wait_states = waits;
      bus_lock();
      bus_clear();
      bus_add(REG_CTRL, 1'b1, 32'h0, WORD, 1'b0);
      bus_add(REG_IRQ_ENABLE, 1'b1, 32'h1);
      bus_add(REG_IRQ_ENABLE, 1'b0, '0);
      bus_add(REG_CTRL, 1'b0, '0, WORD, 1'b0);
      bus_add(REG_IRQ_ENABLE, 1'b1, 32'h3);
      bus_add(REG_CTRL, 1'b0, '0);
      bus_add(REG_IRQ_ENABLE, 1'b0, '0);
      bus_add(REG_CTRL, 1'b1, 32'h0, WORD, 1'b0);
      bus_add(REG_CTRL, 1'b1, 32'h0, 3'd0);
      bus_add(REG_CTRL, 1'b1, 32'h0, WORD, 1'b0);
      bus_add(table_address(write_index(1), 1'b0), 1'b1, write_value(1)[31:0]);
      bus_add(REG_CTRL, 1'b1, 32'h0, WORD, 1'b0);
      bus_add(table_address(write_index(1), 1'b1), 1'b1, write_value(1)[63:32]);
      bus_add(REG_CTRL, 1'b0, '0, WORD, 1'b0);
      bus_run();
      bus_expect(2, BUS_OKAY, 32'h1, 1'b1);
      bus_expect(5, BUS_OKAY, 32'h1, 1'b1);
      bus_expect(6, BUS_OKAY, 32'h3, 1'b1);
      bus_expect(8, BUS_ERROR);
      bus_expect(10, BUS_OKAY);
      bus_expect(12, BUS_OKAY);
      if (bus_waits[0] != waits)
        fail($sformatf("other slave gave %0d wait states, expected %0d", bus_waits[0], waits));
      bus_unlock();
    end
    other_wait_states = 2;

    // idle transfers with this slave selected
    bus_lock();
    bus_clear();
    bus_add(REG_CTRL, 1'b1, 32'h0, WORD, 1'b1, IDLE);
    bus_add(REG_IRQ_ENABLE, 1'b1, 32'h0, WORD, 1'b1, IDLE);
    bus_add(REG_CTRL, 1'b0, '0);
    bus_add(REG_IRQ_ENABLE, 1'b0, '0);
    bus_run();
    bus_expect(2, BUS_OKAY, 32'h1, 1'b1);
    bus_expect(3, BUS_OKAY, 32'h3, 1'b1);
    bus_unlock();

    // the word is unchanged by the refused and unmapped writes
    configure(0);
    settle();
    send_frame(0, 1);
    wait_drained();

    // interrupt, enables and write-one-to-clear
    set_irq_enable(2'b00);
    reg_check(REG_IRQ_STATUS, 32'h1);
    check_irq(1'b0);
    set_irq_enable(2'b10);
    check_irq(1'b0);
    set_irq_enable(2'b01);
    check_irq(1'b1);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_check(REG_IRQ_STATUS, 32'h1);
    check_irq(1'b1);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_check(REG_IRQ_STATUS, 32'h0);
    check_irq(1'b0);
    set_irq_enable(2'b11);

    // table write after the refused ones
    table_write_checked(write_index(0), write_value(0));
    send_frame(0, 2);
    wait_drained();
    table_write_checked(write_index(1), write_value(1));
    send_frame(0, 1);
    end_run(2'b01);
  endtask

  task automatic run_thresholds();
    int last_row;
    int last_column;
    ready_percent = 100;
    last_row = frame_field(0, F_HEIGHT) - 1;
    last_column = frame_field(0, F_WIDTH) - 1;
    configure(0);
    measure = 1'b1;
    fork
      begin
        send_frame(0, 1);
        send_frame(1, 1);
        send_frame(2, 1);
      end
      begin
        // next thresholds as soon as the last pixel of frame 0 is in
        wait_pixel(0, last_row, last_column);
        reg_write(REG_STRENGTH, 32'(frame_field(1, F_STRENGTH)));
        reg_write(REG_COHERENCE, 32'(frame_field(1, F_COHERENCE)));
        // geometry and thresholds of frame 2 in the middle of frame 1
        wait_pixel(1, 4, 0);
        reg_write(REG_FRAME_SIZE, 32'(frame_field(2, F_FRAME_SIZE)));
        reg_write(REG_STRENGTH, 32'(frame_field(2, F_STRENGTH)));
        reg_write(REG_COHERENCE, 32'(frame_field(2, F_COHERENCE)));
      end
    join
    measure = 1'b0;
    if (accepted_pixels != valid_cycles)
      fail($sformatf("%0d pixels in %0d cycles with in_valid high", accepted_pixels, valid_cycles));

    // strength thresholds at and just below the strong boundary of the block centres
    for (int f = 3; f < header(H_FRAMES); f++) begin
      configure(f);
      send_frame(f, 1);
    end
    end_run(2'b01);
  endtask

  task automatic run_test(string name);
    logic [31:0] seed;
    seed = 32'h9E37_79B9;
    void'($value$plusargs("seed=%d", seed));
    for (int n = 0; n < name.len(); n++)
      seed = xorshift(seed ^ 32'(name[n]));
    random_state = seed == 0 ? 32'h1 : seed;

    $readmemh({"tests/cases/", name, ".hex"}, case_data);
    $readmemh("tests/cases/table.hex", table_data);
    if (header(H_WEIGHT_BITS) != WEIGHT_BITS || header(H_FRAMES) < 1) begin
      fail($sformatf("tests/cases/%s.hex missing or made for another WEIGHT_BITS", name));
      finish_run();
    end
    note($sformatf("test %s, clk_core period %0.4f ns", name, core_period));

    start_run();
    if (name != "fabric_reset") begin
      load_table(0, header(H_LOAD_COUNT));
      note($sformatf("table loaded, high halves held up to %0d wait states", table_high_waits));
    end

    case (name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "sizes": run_sizes();
      "wide": run_wide();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "table_reset": run_table_reset();
      "table_low_reset": run_table_low_reset();
      "flags": run_flags();
      "registers": run_registers();
      "thresholds": run_thresholds();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // +then names a second test, run after the first from its own case file and reset
  initial begin
    void'($value$plusargs("test=%s", test_name));
    chained = $value$plusargs("then=%s", then_name);
    run_test(test_name);
    if (chained) begin
      first_errors = errors;
      restart_run();
      run_test(then_name);
    end
    finish_run();
  end

endmodule
