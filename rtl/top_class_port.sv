module top_class_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        column_valid,
  input  logic        column_shift,
  input  logic        column_first,
  input  logic        column_item,
  input  logic        column_flush,
  input  logic        column_frame,
  input  logic [49:0] column_data,
  input  logic [15:0] strength,
  input  logic [7:0]  coherence,

  output logic        class_rst_n,
  output logic        col_valid,
  output logic        col_first,
  output logic        col_item,
  output logic        col_frame,
  output logic [49:0] col_data,
  output logic [15:0] cfg_strength,
  output logic [7:0]  cfg_coherence
);

  logic shift;
  logic column_clk;

  assign shift = column_valid & column_shift;

  always_ff @(posedge clk) begin
    class_rst_n <= rst_n;
  end

  // column register, stage -2
  clock_gate u_gate_column (
    .clk(clk),
    .enable(shift),
    .scan_en(scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      col_valid <= 1'b0;
    else
      col_valid <= shift;
  end

  // the flush repeats the last column
  always_ff @(posedge column_clk) begin
    col_first <= column_first;
    col_item <= column_item;
    col_frame <= column_frame;
    if (!column_flush)
      col_data <= column_data;
  end

  // thresholds, stable through a frame
  always_ff @(posedge clk) begin
    if (column_valid & column_first) begin
      cfg_strength <= strength;
      cfg_coherence <= coherence;
    end
  end

endmodule
