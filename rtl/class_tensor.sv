module class_tensor (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [3:0]               stage_valid,
  input  logic [4:0][4:0][9:0]     pixels,
  output logic [15:0]              tensor_a,
  output logic signed [16:0]       tensor_b,
  output logic [15:0]              tensor_c
);

  logic [4:1] stage_clk;

  for (genvar stage = 1; stage <= 4; stage++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage - 1]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // stage 1, gradients over the inner 3x3
  logic signed [10:0] grad_x [3][3];
  logic signed [10:0] grad_y [3][3];

  always_ff @(posedge stage_clk[1]) begin
    for (int row = 0; row < 3; row++) begin
      for (int col = 0; col < 3; col++) begin
        grad_x[row][col] <= {1'b0, pixels[row + 1][col + 2]} - {1'b0, pixels[row + 1][col]};
        grad_y[row][col] <= {1'b0, pixels[row + 2][col + 1]} - {1'b0, pixels[row][col + 1]};
      end
    end
  end

  // stage 2, products of the gradient halves (split at bit 5), small enough for one stage
  logic [20:0]        xx_outer [3][3];
  logic signed [10:0] xx_cross [3][3];
  logic [20:0]        yy_outer [3][3];
  logic signed [10:0] yy_cross [3][3];
  logic signed [15:0] xy_high [3][3];
  logic signed [15:0] xy_low [3][3];

  for (genvar row = 0; row < 3; row++) begin : g_product_row
    for (genvar col = 0; col < 3; col++) begin : g_product_col
      logic signed [5:0]  x_high;
      logic signed [5:0]  x_low;
      logic signed [5:0]  y_high;
      logic signed [5:0]  y_low;
      logic [10:0]        x_high_square;
      logic [10:0]        y_high_square;
      logic [9:0]         x_low_square;
      logic [9:0]         y_low_square;

      assign x_high = grad_x[row][col][10:5];
      assign x_low = {1'b0, grad_x[row][col][4:0]};
      assign y_high = grad_y[row][col][10:5];
      assign y_low = {1'b0, grad_y[row][col][4:0]};

      assign x_high_square = 11'(x_high) * 11'(x_high);
      assign y_high_square = 11'(y_high) * 11'(y_high);
      assign x_low_square = 10'(x_low) * 10'(x_low);
      assign y_low_square = 10'(y_low) * 10'(y_low);

      always_ff @(posedge stage_clk[2]) begin
        xx_outer[row][col] <= {x_high_square, x_low_square};
        xx_cross[row][col] <= 11'(x_high) * 11'(x_low);
        yy_outer[row][col] <= {y_high_square, y_low_square};
        yy_cross[row][col] <= 11'(y_high) * 11'(y_low);
        xy_high[row][col] <= 16'(grad_x[row][col]) * 16'(y_high);
        xy_low[row][col] <= 16'(grad_x[row][col]) * 16'(y_low);
      end
    end
  end

  // stage 3, weighted sums along each row
  logic [21:0]        xx_row [3];
  logic [21:0]        yy_row [3];
  logic signed [22:0] xy_row [3];

  for (genvar row = 0; row < 3; row++) begin : g_sum_row
    logic [2:0][21:0] xx_outer_term;
    logic [2:0][21:0] xx_cross_term;
    logic [2:0][21:0] yy_outer_term;
    logic [2:0][21:0] yy_cross_term;
    logic [2:0][22:0] xy_high_term;
    logic [2:0][22:0] xy_low_term;

    // the centre column has weight 2
    for (genvar col = 0; col < 3; col++) begin : g_term
      localparam int WEIGHT_SHIFT = (col == 1) ? 1 : 0;

      assign xx_outer_term[col] = 22'(xx_outer[row][col]) << WEIGHT_SHIFT;
      assign xx_cross_term[col] = 22'(xx_cross[row][col]) << (6 + WEIGHT_SHIFT);
      assign yy_outer_term[col] = 22'(yy_outer[row][col]) << WEIGHT_SHIFT;
      assign yy_cross_term[col] = 22'(yy_cross[row][col]) << (6 + WEIGHT_SHIFT);
      assign xy_high_term[col] = 23'(xy_high[row][col]) << (5 + WEIGHT_SHIFT);
      assign xy_low_term[col] = 23'(xy_low[row][col]) << WEIGHT_SHIFT;
    end

    always_ff @(posedge stage_clk[3]) begin
      xx_row[row] <= xx_outer_term[0] + xx_outer_term[1] + xx_outer_term[2]
                   + xx_cross_term[0] + xx_cross_term[1] + xx_cross_term[2];
      yy_row[row] <= yy_outer_term[0] + yy_outer_term[1] + yy_outer_term[2]
                   + yy_cross_term[0] + yy_cross_term[1] + yy_cross_term[2];
      xy_row[row] <= xy_high_term[0] + xy_high_term[1] + xy_high_term[2]
                   + xy_low_term[0] + xy_low_term[1] + xy_low_term[2];
    end
  end

  // stage 4, weighted sum of the rows and the shift by 8
  always_ff @(posedge stage_clk[4]) begin
    tensor_a <= 16'((24'(xx_row[0]) + (24'(xx_row[1]) << 1) + 24'(xx_row[2])) >> 8);
    tensor_c <= 16'((24'(yy_row[0]) + (24'(yy_row[1]) << 1) + 24'(yy_row[2])) >> 8);
    tensor_b <= 17'((25'(xy_row[0]) + (25'(xy_row[1]) << 1) + 25'(xy_row[2])) >>> 8);
  end

endmodule
