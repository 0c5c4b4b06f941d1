module class_square #(
  parameter bit SIGNED_VALUE = 1'b0
) (
  input  logic        parts_clk,
  input  logic        square_clk,
  input  logic [16:0] value,
  output logic [33:0] square
);

  // value = high * 2^12 + mid * 2^6 + low, with only high signed
  logic signed [6:0] high;
  logic signed [6:0] mid;
  logic signed [6:0] low;

  assign high = {{2{SIGNED_VALUE & value[16]}}, value[16:12]};
  assign mid = {1'b0, value[11:6]};
  assign low = {1'b0, value[5:0]};

  // partial products, the three squares sharing one word
  logic [33:0]        outer;
  logic signed [11:0] high_mid;
  logic signed [11:0] high_low;
  logic [11:0]        mid_low;

  always_ff @(posedge parts_clk) begin
    outer <= {10'(high) * 10'(high), 12'(mid) * 12'(mid), 12'(low) * 12'(low)};
    high_mid <= 12'(high) * 12'(mid);
    high_low <= 12'(high) * 12'(low);
    mid_low <= 12'(mid) * 12'(low);
  end

  // cross terms count twice
  always_ff @(posedge square_clk) begin
    square <= outer + (34'(high_mid) << 19) + (34'(high_low) << 13) + (34'(mid_low) << 7);
  end

endmodule
