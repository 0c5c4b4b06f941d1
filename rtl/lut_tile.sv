module lut_tile
  import zoom_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]  scan_out,
  input  logic                         diff_valid,
  input  logic [3*DIFF_BITS-1:0]       diff_data,
  input  logic [1:0]                   class_data,
  input  logic                         tbl_load,
  input  logic [1:0]                   tbl_beat,
  input  logic [15:0]                  tbl_data,
  input  logic                         tbl_write,
  input  logic [10:0]                  tbl_addr,
  output logic                         res_valid,
  output logic [4*RES_BITS-1:0]        res_data
);

  localparam int WB = WEIGHT_BITS;

  assign scan_out = '0;

  // valid bits and write token
  logic [23:3] valid;
  logic [13:3] write_token;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid <= '0;
      write_token <= '0;
    end else begin
      valid <= {valid[22:3], diff_valid};
      write_token <= {write_token[12:3], tbl_write};
    end
  end

  // stage clocks
  logic [23:3] stage_enable;
  logic [23:3] stage_clk;

  always_comb begin
    stage_enable = {valid[22:3], diff_valid};
    stage_enable[14] = valid[13] | write_token[13];
  end

  for (genvar s = 3; s <= 23; s++) begin : g_stage
    clock_gate u_gate (
      .clk(clk_core),
      .enable(stage_enable[s]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // table word and write address
  // both are held until the write leaves stage 14, because the top sends no new beat before then
  logic        table_clk;
  logic [63:0] table_word;
  logic [10:0] write_address;

  clock_gate u_table_gate (
    .clk(clk_core),
    .enable(tbl_load | tbl_write),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int beat = 0; beat < 4; beat++) begin
      if (tbl_load && tbl_beat == 2'(beat)) begin
        table_word[16*beat +: 16] <= tbl_data;
      end
    end
    if (tbl_write) begin
      write_address <= tbl_addr;
    end
  end

  // input register
  // bits below the weight never reach the result, so they are not stored
  logic [WB+2:0] difference [3];

  always_ff @(posedge stage_clk[3]) begin
    for (int axis = 0; axis < 3; axis++) begin
      difference[axis] <= diff_data[DIFF_BITS*axis+8-WB +: WB+3];
    end
  end

  // quantization
  // u = d + 1024 only inverts the sign bit, so the cell index and weight are bit fields of d
  logic [2:0]    cell_index [3];
  logic [WB-1:0] weight [3];

  always_ff @(posedge stage_clk[4]) begin
    for (int axis = 0; axis < 3; axis++) begin
      cell_index[axis] <= {~difference[axis][WB+2], difference[axis][WB+1:WB]};
      weight[axis] <= difference[axis][WB-1:0];
    end
  end

  // node words
  // the odd node of a cell lies in half i >> 1, the even node in (i >> 1) + i[0]
  logic [2:0]       half_index [3][2];
  logic [7:0][6:0]  node_word;
  logic [2:0]       order;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      half_index[axis][0] = {1'b0, cell_index[axis][2:1]} + {2'b00, cell_index[axis][0]};
      half_index[axis][1] = {1'b0, cell_index[axis][2:1]};
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    for (int bank = 0; bank < 8; bank++) begin
      node_word[bank] <= 7'(25 * half_index[0][bank / 4])
                       + 7'(5 * half_index[1][(bank / 2) % 2])
                       + 7'(half_index[2][bank % 2]);
    end
    for (int axis = 0; axis < 3; axis++) begin
      order[axis] <= cell_index[axis][0];
    end
  end

  // address and weight delay
  logic [7:0][6:0] word_13;
  logic            order_x_16;
  logic            order_y_19;
  logic            order_z_21;
  logic [WB-1:0]   weight_x_17;
  logic [WB-1:0]   weight_y_19;
  logic [WB-1:0]   weight_z_21;

  tile_delay #(.WIDTH(56), .STAGES(8)) u_word_delay (
    .clk(stage_clk[13:6]),
    .d(node_word),
    .q(word_13)
  );

  tile_delay #(.WIDTH(1), .STAGES(11)) u_order_x_delay (
    .clk(stage_clk[16:6]),
    .d(order[0]),
    .q(order_x_16)
  );

  tile_delay #(.WIDTH(1), .STAGES(14)) u_order_y_delay (
    .clk(stage_clk[19:6]),
    .d(order[1]),
    .q(order_y_19)
  );

  tile_delay #(.WIDTH(1), .STAGES(16)) u_order_z_delay (
    .clk(stage_clk[21:6]),
    .d(order[2]),
    .q(order_z_21)
  );

  tile_delay #(.WIDTH(WB), .STAGES(13)) u_weight_x_delay (
    .clk(stage_clk[17:5]),
    .d(weight[0]),
    .q(weight_x_17)
  );

  tile_delay #(.WIDTH(WB), .STAGES(15)) u_weight_y_delay (
    .clk(stage_clk[19:5]),
    .d(weight[1]),
    .q(weight_y_19)
  );

  tile_delay #(.WIDTH(WB), .STAGES(17)) u_weight_z_delay (
    .clk(stage_clk[21:5]),
    .d(weight[2]),
    .q(weight_z_21)
  );

  // class input register
  logic [1:0] item_class;
  logic       upper_half_16;

  always_ff @(posedge stage_clk[13]) begin
    item_class <= class_data;
  end

  tile_delay #(.WIDTH(1), .STAGES(3)) u_half_delay (
    .clk(stage_clk[16:14]),
    .d(item_class[0]),
    .q(upper_half_16)
  );

  // bank address register
  // a table write uses the slot of a missing item, so it never meets a read
  logic       write_slot;
  logic [7:0] bank_enable;
  logic [7:0] bank_write;
  logic [7:0] bank_address [8];

  assign write_slot = write_token[13] & ~valid[13];

  always_ff @(posedge stage_clk[14]) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_address[bank] <= write_slot ? write_address[7:0] : {word_13[bank], item_class[1]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank] <= valid[13] | (write_slot & (write_address[10:8] == 3'(bank)));
        bank_write[bank] <= write_slot & (write_address[10:8] == 3'(bank));
      end
    end
  end

  // table banks
  logic [63:0] bank_data [8];

  bank_sram u_bank0 (
    .clk(clk_core),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .addr(bank_address[0]),
    .wdata(table_word),
    .rdata(bank_data[0])
  );

  bank_sram u_bank1 (
    .clk(clk_core),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .addr(bank_address[1]),
    .wdata(table_word),
    .rdata(bank_data[1])
  );

  bank_sram u_bank2 (
    .clk(clk_core),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .addr(bank_address[2]),
    .wdata(table_word),
    .rdata(bank_data[2])
  );

  bank_sram u_bank3 (
    .clk(clk_core),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .addr(bank_address[3]),
    .wdata(table_word),
    .rdata(bank_data[3])
  );

  bank_sram u_bank4 (
    .clk(clk_core),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .addr(bank_address[4]),
    .wdata(table_word),
    .rdata(bank_data[4])
  );

  bank_sram u_bank5 (
    .clk(clk_core),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .addr(bank_address[5]),
    .wdata(table_word),
    .rdata(bank_data[5])
  );

  bank_sram u_bank6 (
    .clk(clk_core),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .addr(bank_address[6]),
    .wdata(table_word),
    .rdata(bank_data[6])
  );

  bank_sram u_bank7 (
    .clk(clk_core),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .addr(bank_address[7]),
    .wdata(table_word),
    .rdata(bank_data[7])
  );

  // x interpolation, one bank pair each
  // pair p holds the nodes with {b[0], c[0]} = p, its even bank a[0] = 0
  logic [3:0][3:0][WB+7:0] line;

  tile_pair u_pair0 (
    .clk_capture(stage_clk[16]),
    .clk_order(stage_clk[17]),
    .clk_first(stage_clk[18]),
    .clk_second(stage_clk[19]),
    .even_data(bank_data[0]),
    .odd_data(bank_data[4]),
    .upper_half(upper_half_16),
    .odd_low(order_x_16),
    .weight(weight_x_17),
    .result(line[0])
  );

  tile_pair u_pair1 (
    .clk_capture(stage_clk[16]),
    .clk_order(stage_clk[17]),
    .clk_first(stage_clk[18]),
    .clk_second(stage_clk[19]),
    .even_data(bank_data[1]),
    .odd_data(bank_data[5]),
    .upper_half(upper_half_16),
    .odd_low(order_x_16),
    .weight(weight_x_17),
    .result(line[1])
  );

  tile_pair u_pair2 (
    .clk_capture(stage_clk[16]),
    .clk_order(stage_clk[17]),
    .clk_first(stage_clk[18]),
    .clk_second(stage_clk[19]),
    .even_data(bank_data[2]),
    .odd_data(bank_data[6]),
    .upper_half(upper_half_16),
    .odd_low(order_x_16),
    .weight(weight_x_17),
    .result(line[2])
  );

  tile_pair u_pair3 (
    .clk_capture(stage_clk[16]),
    .clk_order(stage_clk[17]),
    .clk_first(stage_clk[18]),
    .clk_second(stage_clk[19]),
    .even_data(bank_data[3]),
    .odd_data(bank_data[7]),
    .upper_half(upper_half_16),
    .odd_low(order_x_16),
    .weight(weight_x_17),
    .result(line[3])
  );

  // y interpolation
  // the y and z node order is applied here, so each pair keeps its own x interpolator
  logic [1:0][3:0][WB+7:0]   line_low;
  logic [1:0][3:0][WB+7:0]   line_high;
  logic [1:0][3:0][2*WB+7:0] plane;

  for (genvar c = 0; c < 2; c++) begin : g_line_order
    assign line_low[c] = order_y_19 ? line[2+c] : line[c];
    assign line_high[c] = order_y_19 ? line[c] : line[2+c];
  end

  tile_lerp #(
    .WIDTH(WB + 8)
  ) u_lerp_y0 (
    .clk_first(stage_clk[20]),
    .clk_second(stage_clk[21]),
    .low(line_low[0]),
    .high(line_high[0]),
    .weight(weight_y_19),
    .result(plane[0])
  );

  tile_lerp #(
    .WIDTH(WB + 8)
  ) u_lerp_y1 (
    .clk_first(stage_clk[20]),
    .clk_second(stage_clk[21]),
    .low(line_low[1]),
    .high(line_high[1]),
    .weight(weight_y_19),
    .result(plane[1])
  );

  // z interpolation and residual output register
  logic [3:0][2*WB+7:0] plane_low;
  logic [3:0][2*WB+7:0] plane_high;

  assign plane_low = order_z_21 ? plane[1] : plane[0];
  assign plane_high = order_z_21 ? plane[0] : plane[1];

  tile_lerp #(
    .WIDTH(2*WB + 8),
    .SHIFT(3*WB - 2)
  ) u_lerp_z (
    .clk_first(stage_clk[22]),
    .clk_second(stage_clk[23]),
    .low(plane_low),
    .high(plane_high),
    .weight(weight_z_21),
    .result(res_data)
  );

  assign res_valid = valid[23];

endmodule
