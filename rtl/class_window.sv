module class_window (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 shift,
  input  logic                 first,
  input  logic [49:0]          column,
  output logic [4:0][4:0][9:0] pixels
);

  logic             window_clk;
  logic [4:0][49:0] columns;

  clock_gate u_gate (
    .clk(clk),
    .enable(shift),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  // the first column of a row fills the whole window
  always_ff @(posedge window_clk) begin
    for (int col = 0; col < 4; col++) begin
      columns[col] <= first ? column : columns[col + 1];
    end
    columns[4] <= column;
  end

  for (genvar row = 0; row < 5; row++) begin : g_row
    for (genvar col = 0; col < 5; col++) begin : g_col
      assign pixels[row][col] = columns[col][10 * row +: 10];
    end
  end

endmodule
