module top_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             column_valid,
  input  logic             column_shift,
  input  logic             column_first,
  input  logic             column_item,
  input  logic             column_flush,
  input  logic             column_sof,
  input  logic             column_eol,
  input  logic             column_eof,
  input  logic [29:0]      column_data,

  output logic             window_item,
  output logic             patch_valid,
  output logic [3:0][32:0] patch_diff,
  output logic [5:0][11:0] patch_rows,
  output logic             patch_sof,
  output logic             patch_eol,
  output logic             patch_eof
);

  localparam int PIXEL_BITS = zoom_pkg::PIXEL_BITS;
  localparam int DIFF_BITS = zoom_pkg::DIFF_BITS;

  function automatic logic [DIFF_BITS-1:0] difference(
    input logic [PIXEL_BITS-1:0] pixel,
    input logic [PIXEL_BITS-1:0] centre
  );
    return DIFF_BITS'(pixel) - DIFF_BITS'(centre);
  endfunction

  function automatic logic [11:0] row_sum(
    input logic [PIXEL_BITS-1:0] middle,
    input logic [PIXEL_BITS-1:0] side
  );
    return {1'b0, middle, 1'b0} + 12'(middle) + 12'(side);
  endfunction

  logic shift;

  assign shift = column_valid & column_shift;

  // column, stage -2
  logic        near_valid;
  logic        near_first;
  logic        near_item;
  logic        near_sof;
  logic        near_eol;
  logic        near_eof;
  logic [29:0] near_column;
  logic        near_clk;

  clock_gate u_gate_near (
    .clk(clk),
    .enable(shift),
    .scan_en(scan_en),
    .gated_clk(near_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      near_valid <= 1'b0;
    else
      near_valid <= shift;
  end

  always_ff @(posedge near_clk) begin
    near_first <= column_first;
    near_item <= column_item;
    near_sof <= column_sof;
    near_eol <= column_eol;
    near_eof <= column_eof;
    if (!column_flush)
      near_column <= column_data;
  end

  // column, stage -1
  logic        feed_valid;
  logic        feed_first;
  logic        feed_item;
  logic        feed_sof;
  logic        feed_eol;
  logic        feed_eof;
  logic [29:0] feed_column;
  logic        feed_clk;

  clock_gate u_gate_feed (
    .clk(clk),
    .enable(near_valid),
    .scan_en(scan_en),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      feed_valid <= 1'b0;
    else
      feed_valid <= near_valid;
  end

  always_ff @(posedge feed_clk) begin
    feed_first <= near_first;
    feed_item <= near_item;
    feed_sof <= near_sof;
    feed_eol <= near_eol;
    feed_eof <= near_eof;
    feed_column <= near_column;
  end

  // window, stage 0: rows -1..1 of columns -1..2
  logic [29:0] window_left;
  logic [29:0] window_centre;
  logic [29:0] window_right;
  logic [29:0] window_newest;
  logic        window_sof;
  logic        window_eol;
  logic        window_eof;
  logic        window_clk;

  clock_gate u_gate_window (
    .clk(clk),
    .enable(feed_valid),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_item <= 1'b0;
    else
      window_item <= feed_valid & feed_item;
  end

  // the first column of a row fills the window
  always_ff @(posedge window_clk) begin
    window_sof <= feed_sof;
    window_eol <= feed_eol;
    window_eof <= feed_eof;
    window_newest <= feed_column;
    if (feed_first) begin
      window_right <= feed_column;
      window_centre <= feed_column;
      window_left <= feed_column;
    end else begin
      window_right <= window_newest;
      window_centre <= window_right;
      window_left <= window_centre;
    end
  end

  // taps by row and column offset plus one
  logic [9:0] tap [3][3];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      tap[r][0] = window_left[10*r +: 10];
      tap[r][1] = window_centre[10*r +: 10];
      tap[r][2] = window_right[10*r +: 10];
    end
  end

  // differences to the eight neighbours and weighted row sums, stage 1
  logic [DIFF_BITS-1:0] neighbour [3][3];
  logic [DIFF_BITS-1:0] neighbour_diff [3][3];
  logic [5:0][11:0]     rows;
  logic                 patch_clk;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++)
        neighbour[r][c] = difference(tap[r][c], tap[1][1]);
      rows[2*r] = row_sum(tap[r][1], tap[r][0]);
      rows[2*r+1] = row_sum(tap[r][1], tap[r][2]);
    end
  end

  clock_gate u_gate_patch (
    .clk(clk),
    .enable(window_item),
    .scan_en(scan_en),
    .gated_clk(patch_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      patch_valid <= 1'b0;
    else
      patch_valid <= window_item;
  end

  always_ff @(posedge patch_clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        if (r != 1 || c != 1)
          neighbour_diff[r][c] <= neighbour[r][c];
      end
    end
    patch_rows <= rows;
    patch_sof <= window_sof;
    patch_eol <= window_eol;
    patch_eof <= window_eof;
  end

  // patch of each rotation, {d3, d2, d1}
  assign patch_diff[0] = {neighbour_diff[2][2], neighbour_diff[2][1], neighbour_diff[1][2]};
  assign patch_diff[1] = {neighbour_diff[2][0], neighbour_diff[1][0], neighbour_diff[2][1]};
  assign patch_diff[2] = {neighbour_diff[0][0], neighbour_diff[0][1], neighbour_diff[1][0]};
  assign patch_diff[3] = {neighbour_diff[0][2], neighbour_diff[1][2], neighbour_diff[0][1]};

endmodule
