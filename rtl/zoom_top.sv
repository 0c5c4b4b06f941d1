module zoom_top (
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             clk_fabric,
  input  logic                             rst_fabric_n,

  input  logic [9:0]                       in_data,
  input  logic                             in_valid,
  input  logic                             in_sof,
  input  logic                             in_eol,
  output logic                             in_ready,

  output logic [39:0]                      out_data,
  output logic                             out_valid,
  output logic                             out_sof,
  output logic                             out_eol,
  input  logic                             out_ready,

  input  logic                             ahb_hsel,
  input  logic [15:0]                      ahb_haddr,
  input  logic [1:0]                       ahb_htrans,
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  input  logic [2:0]                       ahb_hburst,
  input  logic [3:0]                       ahb_hprot,
  input  logic [31:0]                      ahb_hwdata,
  input  logic                             ahb_hready,
  output logic [31:0]                      ahb_hrdata,
  output logic                             ahb_hreadyout,
  output logic                             ahb_hresp,
  output logic                             irq,

  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [zoom_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [zoom_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_CHAINS = zoom_pkg::TILE_SCAN_CHAINS;
  localparam int CLASS_CHAINS = zoom_pkg::CLASS_SCAN_CHAINS;
  localparam int CLASS_BASE = 4 * TILE_CHAINS;
  localparam int TOP_BASE = CLASS_BASE + CLASS_CHAINS;

  // core reset
  logic rst_n;

  top_reset_sync u_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  // fabric registers and crossings
  logic        cross_cfg_req;
  logic [50:0] cross_cfg_word;
  logic        cross_tbl_req;
  logic [63:0] cross_tbl_word;
  logic [10:0] cross_tbl_addr;
  logic        cross_done_ack;
  logic        cross_error_ack;
  logic        cross_cfg_ack;
  logic        cross_tbl_ack;
  logic        cross_done_req;
  logic        cross_error_req;
  logic        cross_core_ready;
  logic        cross_core_busy;

  ahb_regs u_ahb_regs (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .cfg_req(cross_cfg_req),
    .cfg_word(cross_cfg_word),
    .tbl_req(cross_tbl_req),
    .tbl_word(cross_tbl_word),
    .tbl_addr(cross_tbl_addr),
    .done_ack(cross_done_ack),
    .error_ack(cross_error_ack),
    .cfg_ack(cross_cfg_ack),
    .tbl_ack(cross_tbl_ack),
    .done_req(cross_done_req),
    .error_req(cross_error_req),
    .core_ready(cross_core_ready),
    .core_busy(cross_core_busy)
  );

  logic        cfg_valid;
  logic        cfg_enable;
  logic [12:0] cfg_width;
  logic [12:0] cfg_height;
  logic [15:0] cfg_strength;
  logic [7:0]  cfg_coherence;
  logic        tbl_pending;
  logic [63:0] tbl_data;
  logic [10:0] tbl_bank_word;
  logic        tbl_done;
  logic        frame_done;
  logic        frame_error;
  logic        busy;

  core_link u_core_link (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .cfg_req(cross_cfg_req),
    .cfg_word(cross_cfg_word),
    .tbl_req(cross_tbl_req),
    .tbl_word(cross_tbl_word),
    .tbl_addr(cross_tbl_addr),
    .done_ack(cross_done_ack),
    .error_ack(cross_error_ack),
    .cfg_ack(cross_cfg_ack),
    .tbl_ack(cross_tbl_ack),
    .done_req(cross_done_req),
    .error_req(cross_error_req),
    .core_ready(cross_core_ready),
    .core_busy(cross_core_busy),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_strength(cfg_strength),
    .cfg_coherence(cfg_coherence),
    .tbl_pending(tbl_pending),
    .tbl_data(tbl_data),
    .tbl_bank_word(tbl_bank_word),
    .tbl_done(tbl_done),
    .frame_done(frame_done),
    .frame_error(frame_error),
    .busy(busy)
  );

  // pixel input, frames and credits
  logic        credit_return;
  logic [15:0] strength;
  logic [7:0]  coherence;
  logic        step_valid;
  logic [9:0]  step_pixel;
  logic        step_shift;
  logic        step_first;
  logic        step_item;
  logic        step_flush;
  logic        step_read;
  logic        step_write;
  logic [2:0]  step_phase;
  logic [10:0] step_group;
  logic [3:0]  step_buffer;
  logic [14:0] step_source;
  logic        step_frame;
  logic        step_sof;
  logic        step_eol;
  logic        step_eof;

  top_input u_input (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .in_ready(in_ready),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_strength(cfg_strength),
    .cfg_coherence(cfg_coherence),
    .strength(strength),
    .coherence(coherence),
    .credit_return(credit_return),
    .frame_error(frame_error),
    .busy(busy),
    .step_valid(step_valid),
    .step_pixel(step_pixel),
    .step_shift(step_shift),
    .step_first(step_first),
    .step_item(step_item),
    .step_flush(step_flush),
    .step_read(step_read),
    .step_write(step_write),
    .step_phase(step_phase),
    .step_group(step_group),
    .step_buffer(step_buffer),
    .step_source(step_source),
    .step_frame(step_frame),
    .step_sof(step_sof),
    .step_eol(step_eol),
    .step_eof(step_eof)
  );

  // line buffers and column assembly
  logic        column_valid;
  logic        column_shift;
  logic        column_first;
  logic        column_item;
  logic        column_flush;
  logic        column_frame;
  logic        column_sof;
  logic        column_eol;
  logic        column_eof;
  logic [49:0] column_data;

  top_line_buffers u_line_buffers (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step_valid(step_valid),
    .step_pixel(step_pixel),
    .step_shift(step_shift),
    .step_first(step_first),
    .step_item(step_item),
    .step_flush(step_flush),
    .step_read(step_read),
    .step_write(step_write),
    .step_phase(step_phase),
    .step_group(step_group),
    .step_buffer(step_buffer),
    .step_source(step_source),
    .step_frame(step_frame),
    .step_sof(step_sof),
    .step_eol(step_eol),
    .step_eof(step_eof),
    .column_valid(column_valid),
    .column_shift(column_shift),
    .column_first(column_first),
    .column_item(column_item),
    .column_flush(column_flush),
    .column_frame(column_frame),
    .column_sof(column_sof),
    .column_eol(column_eol),
    .column_eof(column_eof),
    .column_data(column_data)
  );

  // classifier
  logic        class_rst_n;
  logic        col_valid;
  logic        col_first;
  logic        col_item;
  logic        col_frame;
  logic [49:0] col_data;
  logic [15:0] class_strength;
  logic [7:0]  class_coherence;
  logic        class_valid;
  logic [1:0]  class_data;

  top_class_port u_class_port (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_shift(column_shift),
    .column_first(column_first),
    .column_item(column_item),
    .column_flush(column_flush),
    .column_frame(column_frame),
    .column_data(column_data),
    .strength(strength),
    .coherence(coherence),
    .class_rst_n(class_rst_n),
    .col_valid(col_valid),
    .col_first(col_first),
    .col_item(col_item),
    .col_frame(col_frame),
    .col_data(col_data),
    .cfg_strength(class_strength),
    .cfg_coherence(class_coherence)
  );

  classifier u_classifier (
    .clk_core(clk_core),
    .rst_n(class_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[CLASS_BASE +: CLASS_CHAINS]),
    .scan_out(scan_out[CLASS_BASE +: CLASS_CHAINS]),
    .col_valid(col_valid),
    .col_first(col_first),
    .col_item(col_item),
    .col_frame(col_frame),
    .col_data(col_data),
    .cfg_strength(class_strength),
    .cfg_coherence(class_coherence),
    .class_valid(class_valid),
    .class_data(class_data)
  );

  // window, patches and base
  logic             window_item;
  logic             patch_valid;
  logic [3:0][32:0] patch_diff;
  logic [5:0][11:0] patch_rows;
  logic             patch_sof;
  logic             patch_eol;
  logic             patch_eof;

  top_window u_window (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .column_valid(column_valid),
    .column_shift(column_shift),
    .column_first(column_first),
    .column_item(column_item),
    .column_flush(column_flush),
    .column_sof(column_sof),
    .column_eol(column_eol),
    .column_eof(column_eof),
    .column_data(column_data[39:10]),
    .window_item(window_item),
    .patch_valid(patch_valid),
    .patch_diff(patch_diff),
    .patch_rows(patch_rows),
    .patch_sof(patch_sof),
    .patch_eol(patch_eol),
    .patch_eof(patch_eof)
  );

  // table writes
  logic        table_load;
  logic [1:0]  table_beat;
  logic [15:0] table_data;
  logic        table_write;
  logic [10:0] table_address;

  top_table u_table (
    .clk(clk_core),
    .rst_n(rst_n),
    .tbl_pending(tbl_pending),
    .tbl_data(tbl_data),
    .tbl_bank_word(tbl_bank_word),
    .tbl_done(tbl_done),
    .window_item(window_item),
    .table_load(table_load),
    .table_beat(table_beat),
    .table_data(table_data),
    .table_write(table_write),
    .table_address(table_address)
  );

  // lookup tiles and their port registers
  logic [3:0]        tile_rst_n;
  logic [3:0]        tile_diff_valid;
  logic [3:0][32:0]  tile_diff_data;
  logic [3:0][1:0]   tile_class_data;
  logic [3:0]        tile_tbl_load;
  logic [3:0][1:0]   tile_tbl_beat;
  logic [3:0][15:0]  tile_tbl_data;
  logic [3:0]        tile_tbl_write;
  logic [3:0][10:0]  tile_tbl_addr;
  logic [3:0]        tile_res_valid;
  logic [3:0][39:0]  tile_res_data;
  logic [3:0]        resid_valid;
  logic [3:0][39:0]  resid_data;

  top_tile_port u_fan0 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .patch_valid(patch_valid),
    .patch_diff(patch_diff[0]),
    .table_load(table_load),
    .table_beat(table_beat),
    .table_data(table_data),
    .table_write(table_write),
    .table_address(table_address),
    .class_valid(class_valid),
    .class_data(class_data),
    .tile_rst_n(tile_rst_n[0]),
    .tile_diff_valid(tile_diff_valid[0]),
    .tile_diff_data(tile_diff_data[0]),
    .tile_class_data(tile_class_data[0]),
    .tile_tbl_load(tile_tbl_load[0]),
    .tile_tbl_beat(tile_tbl_beat[0]),
    .tile_tbl_data(tile_tbl_data[0]),
    .tile_tbl_write(tile_tbl_write[0]),
    .tile_tbl_addr(tile_tbl_addr[0]),
    .tile_res_valid(tile_res_valid[0]),
    .tile_res_data(tile_res_data[0]),
    .resid_valid(resid_valid[0]),
    .resid_data(resid_data[0])
  );

  top_tile_port u_fan1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .patch_valid(patch_valid),
    .patch_diff(patch_diff[1]),
    .table_load(table_load),
    .table_beat(table_beat),
    .table_data(table_data),
    .table_write(table_write),
    .table_address(table_address),
    .class_valid(class_valid),
    .class_data(class_data),
    .tile_rst_n(tile_rst_n[1]),
    .tile_diff_valid(tile_diff_valid[1]),
    .tile_diff_data(tile_diff_data[1]),
    .tile_class_data(tile_class_data[1]),
    .tile_tbl_load(tile_tbl_load[1]),
    .tile_tbl_beat(tile_tbl_beat[1]),
    .tile_tbl_data(tile_tbl_data[1]),
    .tile_tbl_write(tile_tbl_write[1]),
    .tile_tbl_addr(tile_tbl_addr[1]),
    .tile_res_valid(tile_res_valid[1]),
    .tile_res_data(tile_res_data[1]),
    .resid_valid(resid_valid[1]),
    .resid_data(resid_data[1])
  );

  top_tile_port u_fan2 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .patch_valid(patch_valid),
    .patch_diff(patch_diff[2]),
    .table_load(table_load),
    .table_beat(table_beat),
    .table_data(table_data),
    .table_write(table_write),
    .table_address(table_address),
    .class_valid(class_valid),
    .class_data(class_data),
    .tile_rst_n(tile_rst_n[2]),
    .tile_diff_valid(tile_diff_valid[2]),
    .tile_diff_data(tile_diff_data[2]),
    .tile_class_data(tile_class_data[2]),
    .tile_tbl_load(tile_tbl_load[2]),
    .tile_tbl_beat(tile_tbl_beat[2]),
    .tile_tbl_data(tile_tbl_data[2]),
    .tile_tbl_write(tile_tbl_write[2]),
    .tile_tbl_addr(tile_tbl_addr[2]),
    .tile_res_valid(tile_res_valid[2]),
    .tile_res_data(tile_res_data[2]),
    .resid_valid(resid_valid[2]),
    .resid_data(resid_data[2])
  );

  top_tile_port u_fan3 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .patch_valid(patch_valid),
    .patch_diff(patch_diff[3]),
    .table_load(table_load),
    .table_beat(table_beat),
    .table_data(table_data),
    .table_write(table_write),
    .table_address(table_address),
    .class_valid(class_valid),
    .class_data(class_data),
    .tile_rst_n(tile_rst_n[3]),
    .tile_diff_valid(tile_diff_valid[3]),
    .tile_diff_data(tile_diff_data[3]),
    .tile_class_data(tile_class_data[3]),
    .tile_tbl_load(tile_tbl_load[3]),
    .tile_tbl_beat(tile_tbl_beat[3]),
    .tile_tbl_data(tile_tbl_data[3]),
    .tile_tbl_write(tile_tbl_write[3]),
    .tile_tbl_addr(tile_tbl_addr[3]),
    .tile_res_valid(tile_res_valid[3]),
    .tile_res_data(tile_res_data[3]),
    .resid_valid(resid_valid[3]),
    .resid_data(resid_data[3])
  );

  lut_tile u_tile0 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: TILE_CHAINS]),
    .scan_out(scan_out[0 +: TILE_CHAINS]),
    .diff_valid(tile_diff_valid[0]),
    .diff_data(tile_diff_data[0]),
    .class_data(tile_class_data[0]),
    .tbl_load(tile_tbl_load[0]),
    .tbl_beat(tile_tbl_beat[0]),
    .tbl_data(tile_tbl_data[0]),
    .tbl_write(tile_tbl_write[0]),
    .tbl_addr(tile_tbl_addr[0]),
    .res_valid(tile_res_valid[0]),
    .res_data(tile_res_data[0])
  );

  lut_tile u_tile1 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[TILE_CHAINS +: TILE_CHAINS]),
    .diff_valid(tile_diff_valid[1]),
    .diff_data(tile_diff_data[1]),
    .class_data(tile_class_data[1]),
    .tbl_load(tile_tbl_load[1]),
    .tbl_beat(tile_tbl_beat[1]),
    .tbl_data(tile_tbl_data[1]),
    .tbl_write(tile_tbl_write[1]),
    .tbl_addr(tile_tbl_addr[1]),
    .res_valid(tile_res_valid[1]),
    .res_data(tile_res_data[1])
  );

  lut_tile u_tile2 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
    .diff_valid(tile_diff_valid[2]),
    .diff_data(tile_diff_data[2]),
    .class_data(tile_class_data[2]),
    .tbl_load(tile_tbl_load[2]),
    .tbl_beat(tile_tbl_beat[2]),
    .tbl_data(tile_tbl_data[2]),
    .tbl_write(tile_tbl_write[2]),
    .tbl_addr(tile_tbl_addr[2]),
    .res_valid(tile_res_valid[2]),
    .res_data(tile_res_data[2])
  );

  lut_tile u_tile3 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
    .diff_valid(tile_diff_valid[3]),
    .diff_data(tile_diff_data[3]),
    .class_data(tile_class_data[3]),
    .tbl_load(tile_tbl_load[3]),
    .tbl_beat(tile_tbl_beat[3]),
    .tbl_data(tile_tbl_data[3]),
    .tbl_write(tile_tbl_write[3]),
    .tbl_addr(tile_tbl_addr[3]),
    .res_valid(tile_res_valid[3]),
    .res_data(tile_res_data[3])
  );

  // residual ensemble
  logic [31:0] average;

  top_residual u_residual (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .resid_valid(resid_valid),
    .resid_data(resid_data),
    .average(average)
  );

  // base delay, output FIFO and credit return
  top_output u_output (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .patch_valid(patch_valid),
    .patch_rows(patch_rows),
    .patch_sof(patch_sof),
    .patch_eol(patch_eol),
    .patch_eof(patch_eof),
    .average(average),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_eol(out_eol),
    .out_ready(out_ready),
    .credit_return(credit_return),
    .frame_done(frame_done)
  );

  // top chains are inserted in implementation
  logic unused_scan;

  assign unused_scan = ^scan_in[zoom_pkg::SCAN_CHAINS-1:TOP_BASE];
  assign scan_out[zoom_pkg::SCAN_CHAINS-1:TOP_BASE] = '0;

endmodule
