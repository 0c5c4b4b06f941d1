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
  localparam int DIGITS = (WEIGHT_BITS + 2) / 2;

  logic [LANES-1:0][WIDTH:0]      step;
  logic [LANES-1:0][WIDTH-1:0]    base;
  logic [2*DIGITS:0]              padded;
  logic [DIGITS-1:0]              one;
  logic [DIGITS-1:0]              two;
  logic [DIGITS-1:0]              negative;
  logic signed [TOTAL_BITS-1:0]   total [LANES];

  // radix-4 digits of the weight
  // they are registered with the lane steps, which keeps the recoding out of the multiply stage
  assign padded = {(2*DIGITS-WEIGHT_BITS)'(0), weight, 1'b0};

  always_ff @(posedge clk_first) begin
    for (int k = 0; k < DIGITS; k++) begin
      one[k] <= padded[2*k+1] ^ padded[2*k];
      two[k] <= (padded[2*k+2] & ~padded[2*k+1] & ~padded[2*k])
              | (~padded[2*k+2] & padded[2*k+1] & padded[2*k]);
      negative[k] <= padded[2*k+2] & ~(padded[2*k+1] & padded[2*k]);
    end
  end

  // lane steps
  always_ff @(posedge clk_first) begin
    for (int lane = 0; lane < LANES; lane++) begin
      step[lane] <= (WIDTH+1)'($signed(high[lane])) - (WIDTH+1)'($signed(low[lane]));
      base[lane] <= low[lane];
    end
  end

  // low * (S - f) + high * f, formed as low * S + (high - low) * f
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [TOTAL_BITS-1:0] multiple;
      logic signed [TOTAL_BITS-1:0] row;

      total[lane] = (TOTAL_BITS)'($signed(base[lane])) <<< WEIGHT_BITS;
      for (int k = 0; k < DIGITS; k++) begin
        multiple = two[k] ? (TOTAL_BITS)'($signed(step[lane])) <<< 1
                 : one[k] ? (TOTAL_BITS)'($signed(step[lane]))
                 : '0;
        row = negative[k] ? ~multiple : multiple;
        total[lane] = total[lane] + (row <<< 2*k) + ((TOTAL_BITS)'(negative[k]) << 2*k);
      end
    end
  end

  always_ff @(posedge clk_second) begin
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] <= total[lane][SHIFT +: WIDTH + WEIGHT_BITS - SHIFT];
    end
  end

endmodule
