module tile_lerp
  import zoom_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int SHIFT = 0,
  parameter int LANES = 4
) (
  input  logic                                               clk_first,
  input  logic                                               clk_second,
  input  logic [LANES-1:0][WIDTH-1:0]                        low,
  input  logic [LANES-1:0][WIDTH-1:0]                        high,
  input  logic [WEIGHT_BITS-1:0]                             weight,
  output logic [LANES-1:0][WIDTH+WEIGHT_BITS-SHIFT-1:0]      result
);

  localparam int TOTAL_BITS = WIDTH + WEIGHT_BITS + 2;

  logic [LANES-1:0][WIDTH:0]      step;
  logic [LANES-1:0][WIDTH-1:0]    base;
  logic [WEIGHT_BITS-1:0]         weight_q;
  logic signed [TOTAL_BITS-1:0]   total [LANES];

  // lane steps
  always_ff @(posedge clk_first) begin
    weight_q <= weight;
    for (int lane = 0; lane < LANES; lane++) begin
      step[lane] <= (WIDTH+1)'($signed(high[lane])) - (WIDTH+1)'($signed(low[lane]));
      base[lane] <= low[lane];
    end
  end

  // low * (S - f) + high * f, formed as low * S + (high - low) * f
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      total[lane] = ((TOTAL_BITS)'($signed(base[lane])) <<< WEIGHT_BITS)
                  + (TOTAL_BITS)'($signed(step[lane])) * (TOTAL_BITS)'($signed({1'b0, weight_q}));
    end
  end

  always_ff @(posedge clk_second) begin
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] <= total[lane][SHIFT +: WIDTH + WEIGHT_BITS - SHIFT];
    end
  end

endmodule
