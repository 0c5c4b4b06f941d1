module top_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;
  logic stage3_n;

  // both edges synchronized, three stages
  sync_cell u_sync (
    .clk(clk),
    .d(rst_async_n),
    .q(synced_n)
  );

  always_ff @(posedge clk) begin
    stage3_n <= synced_n;
  end

  assign rst_n = test_mode ? rst_async_n : stage3_n;

endmodule
