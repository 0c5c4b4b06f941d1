module tile_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic [STAGES-1:0] clk,
  input  logic [WIDTH-1:0]  d,
  output logic [WIDTH-1:0]  q
);

  // one register per stage, each on the clock of its own stage
  for (genvar n = 0; n < STAGES; n++) begin : g_stage
    logic [WIDTH-1:0] data;

    if (n == 0) begin : g_first
      always_ff @(posedge clk[n]) begin
        data <= d;
      end
    end else begin : g_next
      always_ff @(posedge clk[n]) begin
        data <= g_stage[n-1].data;
      end
    end
  end

  assign q = g_stage[STAGES-1].data;

endmodule
