module class_grade (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [9:4]         stage_valid,
  input  logic               item_frame,
  input  logic [15:0]        tensor_a,
  input  logic signed [16:0] tensor_b,
  input  logic [15:0]        tensor_c,
  input  logic [15:0]        strength,
  input  logic [7:0]         coherence,
  output logic               is_strong,
  output logic               is_coherent
);

  logic [10:5] stage_clk;
  logic        threshold_clk;

  for (genvar stage = 5; stage <= 10; stage++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage - 1]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // threshold copy
  // The copy is loaded as the first item of a new frame enters stage 5, so that this item
  // already meets the new values in stage 6 while the items ahead of it keep the old ones.
  logic        threshold_load;
  logic        threshold_loaded;
  logic        threshold_frame;
  logic [15:0] strength_copy;
  logic [7:0]  coherence_copy;

  assign threshold_load = stage_valid[4] & (~threshold_loaded | (item_frame != threshold_frame));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold_loaded <= 1'b0;
      threshold_frame <= 1'b0;
    end else if (threshold_load) begin
      threshold_loaded <= 1'b1;
      threshold_frame <= item_frame;
    end
  end

  clock_gate u_threshold_gate (
    .clk(clk),
    .enable(threshold_load),
    .scan_en(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    strength_copy <= strength;
    coherence_copy <= coherence;
  end

  // stage 5, trace and difference
  logic [16:0]        trace;
  logic signed [16:0] difference;
  logic signed [16:0] off_diagonal;

  always_ff @(posedge stage_clk[5]) begin
    trace <= 17'(tensor_a) + 17'(tensor_c);
    difference <= 17'(tensor_a) - 17'(tensor_c);
    off_diagonal <= tensor_b;
  end

  // stages 6 to 9, the four squares, each over two stages
  logic signed [17:0] margin;
  logic [16:0]        bound;
  logic [33:0]        difference_square;
  logic [33:0]        off_diagonal_square;
  logic [33:0]        margin_square;
  logic [33:0]        bound_square;

  class_square #(
    .SIGNED_VALUE(1'b1)
  ) u_difference_square (
    .parts_clk(stage_clk[6]),
    .square_clk(stage_clk[7]),
    .value(difference),
    .square(difference_square)
  );

  class_square #(
    .SIGNED_VALUE(1'b1)
  ) u_off_diagonal_square (
    .parts_clk(stage_clk[6]),
    .square_clk(stage_clk[7]),
    .value(off_diagonal),
    .square(off_diagonal_square)
  );

  // a negative margin is graded strong whatever its square
  class_square #(
    .SIGNED_VALUE(1'b0)
  ) u_margin_square (
    .parts_clk(stage_clk[7]),
    .square_clk(stage_clk[8]),
    .value(margin[16:0]),
    .square(margin_square)
  );

  class_square #(
    .SIGNED_VALUE(1'b0)
  ) u_bound_square (
    .parts_clk(stage_clk[8]),
    .square_clk(stage_clk[9]),
    .value(bound),
    .square(bound_square)
  );

  // stage 6, strength margin and the scaled trace
  logic [12:0] scaled_high;
  logic [13:0] scaled_mid;
  logic [13:0] scaled_low;

  always_ff @(posedge stage_clk[6]) begin
    margin <= {1'b0, strength_copy, 1'b0} - {1'b0, trace};
    scaled_high <= 13'(coherence_copy) * 13'(trace[16:12]);
    scaled_mid <= 14'(coherence_copy) * 14'(trace[11:6]);
    scaled_low <= 14'(coherence_copy) * 14'(trace[5:0]);
  end

  // stage 7, coherence bound
  logic margin_negative;

  always_ff @(posedge stage_clk[7]) begin
    bound <= 17'(((25'(scaled_high) << 12) + (25'(scaled_mid) << 6) + 25'(scaled_low)) >> 8);
    margin_negative <= margin[17];
  end

  // stage 8, discriminant
  logic [34:0] discriminant;
  logic        forced_strong;

  always_ff @(posedge stage_clk[8]) begin
    discriminant <= 35'(difference_square) + (35'(off_diagonal_square) << 2);
    forced_strong <= margin_negative;
  end

  // stage 9, strength
  logic [34:0] late_discriminant;
  logic        graded_strong;

  always_ff @(posedge stage_clk[9]) begin
    graded_strong <= forced_strong | (discriminant > 35'(margin_square));
    late_discriminant <= discriminant;
  end

  // stage 10, coherence
  always_ff @(posedge stage_clk[10]) begin
    is_strong <= graded_strong;
    is_coherent <= late_discriminant > 35'(bound_square);
  end

endmodule
