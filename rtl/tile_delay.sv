module tile_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic [STAGES-1:0] clk,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  logic [STAGES-1:0][WIDTH-1:0] data;

  // one register per stage, each on the clock of its own stage
  always_ff @(posedge clk[0]) begin
    data[0] <= d;
  end

  for (genvar n = 1; n < STAGES; n++) begin : g_stage
    always_ff @(posedge clk[n]) begin
      data[n] <= data[n-1];
    end
  end

  assign q = data[STAGES-1];

endmodule
