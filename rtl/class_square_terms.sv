module class_square_terms #(
  parameter bit SIGNED_VALUE = 1'b0
) (
  input  logic [16:0]        value,
  output logic [33:0]        outer,
  output logic signed [11:0] high_mid,
  output logic signed [11:0] high_low,
  output logic [11:0]        mid_low
);

  logic signed [6:0] high;
  logic signed [6:0] mid;
  logic signed [6:0] low;
  logic [9:0]        high_square;
  logic [11:0]       mid_square;
  logic [11:0]       low_square;

  // value = high * 2^12 + mid * 2^6 + low, with only high signed
  assign high = {{2{SIGNED_VALUE & value[16]}}, value[16:12]};
  assign mid = {1'b0, value[11:6]};
  assign low = {1'b0, value[5:0]};

  assign high_square = 10'(high) * 10'(high);
  assign mid_square = 12'(mid) * 12'(mid);
  assign low_square = 12'(low) * 12'(low);

  // the three squares do not overlap, so they share one word
  assign outer = {high_square, mid_square, low_square};
  assign high_mid = 12'(high) * 12'(mid);
  assign high_low = 12'(high) * 12'(low);
  assign mid_low = 12'(mid) * 12'(low);

endmodule
