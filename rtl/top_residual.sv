module top_residual (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       resid_valid,
  input  logic [3:0][39:0] resid_data,
  output logic [31:0]      average
);

  localparam int RES_BITS = zoom_pkg::RES_BITS;

  // residual of tile k that lands on original sub-position q
  function automatic int unsigned rotated_index(input int unsigned tile, input int unsigned position);
    int unsigned row;
    int unsigned column;
    row = position / 2;
    column = position % 2;
    case (tile)
      0: return position;
      1: return 2 * (1 - column) + row;
      2: return 3 - position;
      default: return 2 * column + 1 - row;
    endcase
  endfunction

  // de-rotation, stage 25
  logic                          turned_valid;
  logic [3:0][3:0][RES_BITS-1:0] turned;
  logic                          turned_clk;
  logic                          any_valid;

  assign any_valid = |resid_valid;

  clock_gate u_gate_turned (
    .clk(clk),
    .enable(any_valid),
    .scan_en(scan_en),
    .gated_clk(turned_clk)
  );

  always_ff @(posedge turned_clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++)
        turned[q][k] <= resid_data[k][RES_BITS*rotated_index(k, q) +: RES_BITS];
    end
  end

  // pair sums, stage 26
  logic                  paired_valid;
  logic [3:0][1:0][10:0] paired;
  logic                  paired_clk;

  clock_gate u_gate_paired (
    .clk(clk),
    .enable(turned_valid),
    .scan_en(scan_en),
    .gated_clk(paired_clk)
  );

  always_ff @(posedge paired_clk) begin
    for (int q = 0; q < 4; q++) begin
      paired[q][0] <= 11'($signed(turned[q][0])) + 11'($signed(turned[q][1]));
      paired[q][1] <= 11'($signed(turned[q][2])) + 11'($signed(turned[q][3]));
    end
  end

  // ensemble sum, stage 27
  logic             total_valid;
  logic [3:0][11:0] total;
  logic             total_clk;

  clock_gate u_gate_total (
    .clk(clk),
    .enable(paired_valid),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int q = 0; q < 4; q++)
      total[q] <= 12'($signed(paired[q][0])) + 12'($signed(paired[q][1]));
  end

  // average, stage 28
  logic             average_clk;
  logic [3:0][11:0] rounded;

  clock_gate u_gate_average (
    .clk(clk),
    .enable(total_valid),
    .scan_en(scan_en),
    .gated_clk(average_clk)
  );

  always_comb begin
    for (int q = 0; q < 4; q++)
      rounded[q] = total[q] + 12'd8;
  end

  always_ff @(posedge average_clk) begin
    for (int q = 0; q < 4; q++)
      average[8*q +: 8] <= rounded[q][11:4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turned_valid <= 1'b0;
      paired_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      turned_valid <= any_valid;
      paired_valid <= turned_valid;
      total_valid <= paired_valid;
    end
  end

endmodule
