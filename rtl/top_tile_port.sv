module top_tile_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        patch_valid,
  input  logic [32:0] patch_diff,
  input  logic        table_load,
  input  logic [1:0]  table_beat,
  input  logic [15:0] table_data,
  input  logic        table_write,
  input  logic [10:0] table_address,
  input  logic        class_valid,
  input  logic [1:0]  class_data,

  output logic        tile_rst_n,
  output logic        tile_diff_valid,
  output logic [32:0] tile_diff_data,
  output logic [1:0]  tile_class_data,
  output logic        tile_tbl_load,
  output logic [1:0]  tile_tbl_beat,
  output logic [15:0] tile_tbl_data,
  output logic        tile_tbl_write,
  output logic [10:0] tile_tbl_addr,

  input  logic        tile_res_valid,
  input  logic [39:0] tile_res_data,
  output logic        resid_valid,
  output logic [39:0] resid_data
);

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // differences, stage 2
  logic diff_clk;

  clock_gate u_gate_diff (
    .clk(clk),
    .enable(patch_valid),
    .scan_en(scan_en),
    .gated_clk(diff_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_diff_valid <= 1'b0;
    else
      tile_diff_valid <= patch_valid;
  end

  always_ff @(posedge diff_clk) begin
    tile_diff_data <= patch_diff;
  end

  // table beats and write
  logic table_clk;

  clock_gate u_gate_table (
    .clk(clk),
    .enable(table_load | table_write),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_tbl_load <= 1'b0;
      tile_tbl_write <= 1'b0;
    end else begin
      tile_tbl_load <= table_load;
      tile_tbl_write <= table_write;
    end
  end

  always_ff @(posedge table_clk) begin
    tile_tbl_beat <= table_beat;
    tile_tbl_data <= table_data;
    tile_tbl_addr <= table_address;
  end

  // class, stage 12
  always_ff @(posedge clk) begin
    if (class_valid)
      tile_class_data <= class_data;
  end

  // residuals, stage 24
  logic resid_clk;

  clock_gate u_gate_resid (
    .clk(clk),
    .enable(tile_res_valid),
    .scan_en(scan_en),
    .gated_clk(resid_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      resid_valid <= 1'b0;
    else
      resid_valid <= tile_res_valid;
  end

  always_ff @(posedge resid_clk) begin
    resid_data <= tile_res_data;
  end

endmodule
