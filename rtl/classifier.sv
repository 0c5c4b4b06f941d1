module classifier
  import zoom_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [CLASS_SCAN_CHAINS-1:0] scan_in,
  output logic [CLASS_SCAN_CHAINS-1:0] scan_out,
  input  logic                         col_valid,
  input  logic                         col_first,
  input  logic                         col_item,
  input  logic                         col_frame,
  input  logic [49:0]                  col_data,
  input  logic [15:0]                  cfg_strength,
  input  logic [7:0]                   cfg_coherence,
  output logic                         class_valid,
  output logic [1:0]                   class_data
);

  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // port registers
  logic        reset_n;
  logic        column_valid;
  logic        column_first;
  logic        column_item;
  logic        column_frame;
  logic [49:0] column_data;
  logic [15:0] strength;
  logic [7:0]  coherence;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
    column_first <= col_first;
    column_item <= col_item;
    column_frame <= col_frame;
    column_data <= col_data;
    strength <= cfg_strength;
    coherence <= cfg_coherence;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= col_valid;
    end
  end

  // item valid and frame bits, stages 0 to 10
  logic [10:0] valid;
  logic [4:0]  frame;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:0], column_valid & column_item};
    end
  end

  always_ff @(posedge clk_core) begin
    frame <= {frame[3:0], column_frame};
  end

  // stage 0 window
  logic [4:0][4:0][9:0] pixels;

  class_window u_window (
    .clk(clk_core),
    .scan_en(scan_en),
    .shift(column_valid),
    .first(column_first),
    .column(column_data),
    .pixels(pixels)
  );

  // stages 1 to 4, structure tensor
  logic [15:0]        tensor_a;
  logic signed [16:0] tensor_b;
  logic [15:0]        tensor_c;

  class_tensor u_tensor (
    .clk(clk_core),
    .scan_en(scan_en),
    .stage_valid(valid[3:0]),
    .pixels(pixels),
    .tensor_a(tensor_a),
    .tensor_b(tensor_b),
    .tensor_c(tensor_c)
  );

  // stages 5 to 10, grading
  logic is_strong;
  logic is_coherent;

  class_grade u_grade (
    .clk(clk_core),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .stage_valid(valid[9:4]),
    .item_frame(frame[4]),
    .tensor_a(tensor_a),
    .tensor_b(tensor_b),
    .tensor_c(tensor_c),
    .strength(strength),
    .coherence(coherence),
    .is_strong(is_strong),
    .is_coherent(is_coherent)
  );

  // stage 11 output register
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= valid[10];
    end
  end

  always_ff @(posedge clk_core) begin
    class_data <= {is_strong, is_coherent};
  end

endmodule
