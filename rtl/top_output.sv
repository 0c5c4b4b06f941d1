module top_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        patch_valid,
  input  logic [5:0][11:0] patch_rows,
  input  logic        patch_sof,
  input  logic        patch_eol,
  input  logic        patch_eof,
  input  logic [31:0] average,

  output logic [39:0] out_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  input  logic        out_ready,

  output logic        credit_return,
  output logic        frame_done
);

  // the output register is one of the FIFO_DEPTH places
  localparam int ENTRIES = zoom_pkg::FIFO_DEPTH - 1;
  localparam int FILL_BITS = $clog2(ENTRIES + 1);
  localparam int ITEM_BITS = 43;

  // base delay line, stages 2 to 28
  logic [28:2]          stage_valid;
  logic [28:1]          delay_valid;
  logic [ITEM_BITS-1:0] delay_item [1:28];

  function automatic logic [9:0] bilinear(input logic [11:0] middle, input logic [11:0] near);
    logic [13:0] sum;
    sum = {1'b0, middle, 1'b0} + 14'(middle) + 14'(near) + 14'd8;
    return 10'(sum >> 4);
  endfunction

  // base image finished at stage 2 from the row sums of stage 1
  logic [39:0] base_image;

  assign base_image[9:0] = bilinear(patch_rows[2], patch_rows[0]);
  assign base_image[19:10] = bilinear(patch_rows[3], patch_rows[1]);
  assign base_image[29:20] = bilinear(patch_rows[2], patch_rows[4]);
  assign base_image[39:30] = bilinear(patch_rows[3], patch_rows[5]);

  assign delay_valid = {stage_valid, patch_valid};
  assign delay_item[1] = {patch_eof, patch_eol, patch_sof, base_image};

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= delay_valid[27:1];
  end

  for (genvar s = 2; s <= 28; s++) begin : g_delay
    top_gated_register #(
      .WIDTH(ITEM_BITS)
    ) u_stage (
      .clk(clk),
      .scan_en(scan_en),
      .enable(delay_valid[s-1]),
      .d(delay_item[s-1]),
      .q(delay_item[s])
    );
  end

  // residual add and clip, stage 29
  logic                 final_valid;
  logic [ITEM_BITS-1:0] final_item;
  logic [39:0]          sum_data;
  logic [11:0]          sum [4];
  logic [39:0]          base;

  assign base = delay_item[28][39:0];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      sum[q] = {2'b00, base[10*q +: 10]} + {{4{average[8*q+7]}}, average[8*q +: 8]};
      if (sum[q][11])
        sum_data[10*q +: 10] = 10'd0;
      else if (sum[q][10])
        sum_data[10*q +: 10] = 10'd1023;
      else
        sum_data[10*q +: 10] = sum[q][9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      final_valid <= 1'b0;
    else
      final_valid <= delay_valid[28];
  end

  top_gated_register #(
    .WIDTH(ITEM_BITS)
  ) u_final (
    .clk(clk),
    .scan_en(scan_en),
    .enable(delay_valid[28]),
    .d({delay_item[28][42:40], sum_data}),
    .q(final_item)
  );

  // FIFO entries and output register, written at stage 30
  logic [ENTRIES-1:0]   write_pointer;
  logic [ENTRIES-1:0]   read_pointer;
  logic [FILL_BITS-1:0] fill;
  logic [ITEM_BITS-1:0] entry [ENTRIES];
  logic [ITEM_BITS-1:0] head;
  logic                 stored;
  logic                 output_free;
  logic                 load;
  logic                 bypass;
  logic                 push;
  logic [FILL_BITS-1:0] fill_hold;
  logic [FILL_BITS-1:0] fill_drain;
  logic                 out_valid_q;
  logic                 out_eof;

  // every item is written into the free entry at the write pointer, so the gate enables
  // do not wait for out_ready, and a bypassed item leaves the pointer where it is
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    top_gated_register #(
      .WIDTH(ITEM_BITS)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(final_valid & write_pointer[i]),
      .d(final_item),
      .q(entry[i])
    );
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++)
      head = head | ({ITEM_BITS{read_pointer[i]}} & entry[i]);
  end

  assign stored = fill != '0;
  assign output_free = ~out_valid_q | out_ready;
  assign load = stored & output_free;
  assign bypass = ~stored & output_free & final_valid;
  assign push = final_valid & ~bypass;

  // both fill values are ready before out_ready arrives
  assign fill_hold = fill + FILL_BITS'(final_valid);
  assign fill_drain = stored ? fill_hold - FILL_BITS'(1) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {{(ENTRIES-1){1'b0}}, 1'b1};
      read_pointer <= {{(ENTRIES-1){1'b0}}, 1'b1};
      fill <= '0;
      out_valid_q <= 1'b0;
      credit_return <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (push)
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      if (load)
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      fill <= output_free ? fill_drain : fill_hold;
      out_valid_q <= stored | final_valid | ~output_free;
      credit_return <= out_valid_q & out_ready;
      frame_done <= out_valid_q & out_ready & out_eof;
    end
  end

  // flags reset, so the port is known from the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      {out_eof, out_eol, out_sof} <= '0;
    else if (load)
      {out_eof, out_eol, out_sof} <= head[42:40];
    else if (bypass)
      {out_eof, out_eol, out_sof} <= final_item[42:40];
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data <= head[39:0];
    else if (bypass)
      out_data <= final_item[39:0];
  end

  assign out_valid = out_valid_q & rst_n;

endmodule
