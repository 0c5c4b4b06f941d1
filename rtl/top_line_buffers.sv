module top_line_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_valid,
  input  logic [9:0]  step_pixel,
  input  logic        step_shift,
  input  logic        step_first,
  input  logic        step_item,
  input  logic        step_flush,
  input  logic        step_read,
  input  logic        step_write,
  input  logic [2:0]  step_phase,
  input  logic [10:0] step_group,
  input  logic [3:0]  step_buffer,
  input  logic [14:0] step_source,
  input  logic        step_frame,
  input  logic        step_sof,
  input  logic        step_eol,
  input  logic        step_eof,

  output logic        column_valid,
  output logic        column_shift,
  output logic        column_first,
  output logic        column_item,
  output logic        column_flush,
  output logic        column_frame,
  output logic        column_sof,
  output logic        column_eol,
  output logic        column_eof,
  output logic [49:0] column_data
);

  typedef struct packed {
    logic [9:0]  pixel;
    logic        shift;
    logic        first;
    logic        item;
    logic        flush;
    logic [2:0]  phase;
    logic [14:0] source;
    logic        frame;
    logic        sof;
    logic        eol;
    logic        eof;
  } slot_t;

  slot_t slot0;
  slot_t slot1;
  slot_t slot2;
  slot_t slot3;
  logic  valid1;
  logic  valid2;
  logic  valid3;

  assign slot0 = '{
    pixel: step_pixel,
    shift: step_shift,
    first: step_first,
    item: step_item,
    flush: step_flush,
    phase: step_phase,
    source: step_source,
    frame: step_frame,
    sof: step_sof,
    eol: step_eol,
    eof: step_eof
  };

  // slot pipeline beside the buffers
  logic slot1_clk;
  logic slot2_clk;
  logic slot3_clk;

  clock_gate u_gate_slot1 (
    .clk(clk),
    .enable(step_valid),
    .scan_en(scan_en),
    .gated_clk(slot1_clk)
  );

  clock_gate u_gate_slot2 (
    .clk(clk),
    .enable(valid1),
    .scan_en(scan_en),
    .gated_clk(slot2_clk)
  );

  clock_gate u_gate_slot3 (
    .clk(clk),
    .enable(valid2),
    .scan_en(scan_en),
    .gated_clk(slot3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= step_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  logic  read1;
  logic  read2;

  always_ff @(posedge slot1_clk) begin
    slot1 <= slot0;
    read1 <= step_read;
  end

  always_ff @(posedge slot2_clk) begin
    slot2 <= slot1;
    read2 <= read1;
  end

  always_ff @(posedge slot3_clk) begin
    slot3 <= slot2;
  end

  // buffer command
  logic [3:0]  sram_enable;
  logic [3:0]  sram_write;
  logic [10:0] sram_address;
  logic [29:0] sram_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else begin
      sram_enable <= {4{step_valid & step_read}} | ({4{step_valid & step_write}} & step_buffer);
      sram_write <= {4{step_valid & step_write}} & step_buffer;
    end
  end

  // write word collects the pixels of one group
  always_ff @(posedge slot1_clk) begin
    sram_address <= step_group;
    for (int p = 0; p < 3; p++) begin
      if (step_phase[p] & ~step_flush)
        sram_data[10*p +: 10] <= step_pixel;
    end
  end

  logic [38:0] read_data [4];

  lb_sram u_lb0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .addr(sram_address),
    .wdata({9'd0, sram_data}),
    .rdata(read_data[0])
  );

  lb_sram u_lb1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .addr(sram_address),
    .wdata({9'd0, sram_data}),
    .rdata(read_data[1])
  );

  lb_sram u_lb2 (
    .clk(clk),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .addr(sram_address),
    .wdata({9'd0, sram_data}),
    .rdata(read_data[2])
  );

  lb_sram u_lb3 (
    .clk(clk),
    .enable(sram_enable[3]),
    .write(sram_write[3]),
    .addr(sram_address),
    .wdata({9'd0, sram_data}),
    .rdata(read_data[3])
  );

  // read words last one cycle only
  logic        capture_clk;
  logic [29:0] capture [4];
  logic [35:0] unused_read_bits;

  clock_gate u_gate_capture (
    .clk(clk),
    .enable(valid2 & read2),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int b = 0; b < 4; b++)
      capture[b] <= read_data[b][29:0];
  end

  assign unused_read_bits = {read_data[3][38:30], read_data[2][38:30], read_data[1][38:30], read_data[0][38:30]};

  // column assembly with row clamping
  logic [9:0] phase_pixel [4];
  logic [2:0] source [5];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      phase_pixel[b] = ({10{slot3.phase[0]}} & capture[b][9:0])
                     | ({10{slot3.phase[1]}} & capture[b][19:10])
                     | ({10{slot3.phase[2]}} & capture[b][29:20]);
    end
    for (int k = 0; k < 5; k++) begin
      source[k] = slot3.source[3*k +: 3];
      column_data[10*k +: 10] = source[k][2] ? slot3.pixel : phase_pixel[source[k][1:0]];
    end
  end

  assign column_valid = valid3;
  assign column_shift = slot3.shift;
  assign column_first = slot3.first;
  assign column_item = slot3.item;
  assign column_flush = slot3.flush;
  assign column_frame = slot3.frame;
  assign column_sof = slot3.sof;
  assign column_eol = slot3.eol;
  assign column_eof = slot3.eof;

endmodule
