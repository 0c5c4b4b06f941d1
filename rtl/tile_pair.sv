module tile_pair
  import zoom_pkg::*;
(
  input  logic                           clk_capture,
  input  logic                           clk_order,
  input  logic                           clk_first,
  input  logic                           clk_second,
  input  logic [63:0]                    even_data,
  input  logic [63:0]                    odd_data,
  input  logic                           upper_half,
  input  logic                           odd_low,
  input  logic [WEIGHT_BITS-1:0]         weight,
  output logic [3:0][WEIGHT_BITS+7:0]    result
);

  logic [63:0]       even_word;
  logic [63:0]       odd_word;
  logic [31:0]       even_quad;
  logic [31:0]       odd_quad;
  logic [3:0][7:0]   low;
  logic [3:0][7:0]   high;

  // capture beside the banks
  always_ff @(posedge clk_capture) begin
    even_word <= even_data;
    odd_word <= odd_data;
  end

  // class half and node order
  assign even_quad = upper_half ? even_word[63:32] : even_word[31:0];
  assign odd_quad = upper_half ? odd_word[63:32] : odd_word[31:0];

  always_ff @(posedge clk_order) begin
    for (int q = 0; q < 4; q++) begin
      low[q] <= odd_low ? odd_quad[8*q +: 8] : even_quad[8*q +: 8];
      high[q] <= odd_low ? even_quad[8*q +: 8] : odd_quad[8*q +: 8];
    end
  end

  // x interpolation
  tile_lerp #(
    .WIDTH(8)
  ) u_lerp (
    .clk_first(clk_first),
    .clk_second(clk_second),
    .low(low),
    .high(high),
    .weight(weight),
    .result(result)
  );

endmodule
