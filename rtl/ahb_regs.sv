module ahb_regs (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  output logic        cfg_req,
  output logic [50:0] cfg_word,
  output logic        tbl_req,
  output logic [63:0] tbl_word,
  output logic [10:0] tbl_addr,
  output logic        done_ack,
  output logic        error_ack,

  input  logic        cfg_ack,
  input  logic        tbl_ack,
  input  logic        done_req,
  input  logic        error_req,
  input  logic        core_ready,
  input  logic        core_busy
);

  localparam logic [31:0] ID_VALUE = 32'h5A4D0A00;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CTRL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_IRQ_STATUS = 3'd3;
  localparam logic [2:0] INDEX_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] INDEX_FRAME_SIZE = 3'd5;
  localparam logic [2:0] INDEX_STRENGTH = 3'd6;
  localparam logic [2:0] INDEX_COHERENCE = 3'd7;

  // {hreadyout, hresp}
  localparam logic [1:0] RESP_WAIT = 2'b00;
  localparam logic [1:0] RESP_ERROR_FIRST = 2'b01;
  localparam logic [1:0] RESP_OKAY = 2'b10;
  localparam logic [1:0] RESP_ERROR_LAST = 2'b11;

  // synchronizers from the core
  logic cfg_ack_sync;
  logic tbl_ack_sync;
  logic done_req_sync;
  logic error_req_sync;
  logic core_ready_sync;
  logic core_busy_sync;

  sync_cell u_sync_cfg_ack (
    .clk(clk_fabric),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  sync_cell u_sync_tbl_ack (
    .clk(clk_fabric),
    .d(tbl_ack),
    .q(tbl_ack_sync)
  );

  sync_cell u_sync_done_req (
    .clk(clk_fabric),
    .d(done_req),
    .q(done_req_sync)
  );

  sync_cell u_sync_error_req (
    .clk(clk_fabric),
    .d(error_req),
    .q(error_req_sync)
  );

  sync_cell u_sync_core_ready (
    .clk(clk_fabric),
    .d(core_ready),
    .q(core_ready_sync)
  );

  sync_cell u_sync_core_busy (
    .clk(clk_fabric),
    .d(core_busy),
    .q(core_busy_sync)
  );

  // address phase decode
  logic accept;
  logic aligned;
  logic register_space;
  logic table_space;
  logic table_high;
  logic register_write;

  assign accept = ahb_hsel && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ) && ahb_hready;
  assign aligned = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign register_space = ahb_haddr[15:5] == '0;
  assign table_space = ahb_haddr[15:14] == 2'b01;
  assign table_high = ahb_hwrite & table_space & ahb_haddr[2];
  assign register_write = accept & aligned & ahb_hwrite & register_space;

  // data phase write strobes
  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_frame_size;
  logic write_strength;
  logic write_coherence;
  logic write_table_low;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      write_ctrl <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_frame_size <= 1'b0;
      write_strength <= 1'b0;
      write_coherence <= 1'b0;
      write_table_low <= 1'b0;
    end else begin
      write_ctrl <= register_write && (ahb_haddr[4:2] == INDEX_CTRL);
      write_irq_status <= register_write && (ahb_haddr[4:2] == INDEX_IRQ_STATUS);
      write_irq_enable <= register_write && (ahb_haddr[4:2] == INDEX_IRQ_ENABLE);
      write_frame_size <= register_write && (ahb_haddr[4:2] == INDEX_FRAME_SIZE);
      write_strength <= register_write && (ahb_haddr[4:2] == INDEX_STRENGTH);
      write_coherence <= register_write && (ahb_haddr[4:2] == INDEX_COHERENCE);
      write_table_low <= accept & aligned & ahb_hwrite & table_space & ~ahb_haddr[2];
    end
  end

  // response
  logic [1:0] response;

  assign ahb_hreadyout = response[1];
  assign ahb_hresp = response[0];

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      response <= RESP_OKAY;
    end else begin
      case (response)
        RESP_ERROR_FIRST: response <= RESP_ERROR_LAST;
        RESP_WAIT: begin
          if (!core_ready_sync) begin
            response <= RESP_ERROR_FIRST;
          end else if (tbl_req && tbl_ack_sync) begin
            response <= RESP_OKAY;
          end
        end
        default: begin
          if (accept && (!aligned || (table_high && !core_ready_sync))) begin
            response <= RESP_ERROR_FIRST;
          end else if (accept && table_high) begin
            response <= RESP_WAIT;
          end else begin
            response <= RESP_OKAY;
          end
        end
      endcase
    end
  end

  // register next values
  logic       irq_set_done;
  logic       irq_set_error;
  logic       ctrl_enable;
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [12:0] frame_width;
  logic [12:0] frame_height;
  logic [15:0] strength_threshold;
  logic [7:0] coherence_threshold;
  logic       ctrl_enable_next;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;
  logic [12:0] frame_width_next;
  logic [12:0] frame_height_next;
  logic [15:0] strength_threshold_next;
  logic [7:0] coherence_threshold_next;

  assign irq_set_done = done_req_sync & ~done_ack;
  assign irq_set_error = error_req_sync & ~error_ack;

  always_comb begin
    ctrl_enable_next = ctrl_enable;
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    frame_width_next = frame_width;
    frame_height_next = frame_height;
    strength_threshold_next = strength_threshold;
    coherence_threshold_next = coherence_threshold;

    if (write_ctrl) begin
      ctrl_enable_next = ahb_hwdata[0];
    end
    if (write_irq_status) begin
      irq_status_next = irq_status & ~ahb_hwdata[1:0];
    end
    if (write_irq_enable) begin
      irq_enable_next = ahb_hwdata[1:0];
    end
    if (write_frame_size) begin
      frame_width_next = ahb_hwdata[12:0];
      frame_height_next = ahb_hwdata[28:16];
    end
    if (write_strength) begin
      strength_threshold_next = ahb_hwdata[15:0];
    end
    if (write_coherence) begin
      coherence_threshold_next = ahb_hwdata[7:0];
    end

    // an event wins over a clear in the same cycle
    irq_status_next = irq_status_next | {irq_set_error, irq_set_done};
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ctrl_enable <= 1'b0;
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      frame_width <= 13'h0780;
      frame_height <= 13'h0438;
      strength_threshold <= 16'h0100;
      coherence_threshold <= 8'h40;
      irq <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      frame_width <= frame_width_next;
      frame_height <= frame_height_next;
      strength_threshold <= strength_threshold_next;
      coherence_threshold <= coherence_threshold_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data
  // The read word is taken from the next values, so that a read directly
  // behind a write to the same register returns the written value.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (ahb_haddr[4:2])
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CTRL: read_value[0] = ctrl_enable_next;
      INDEX_STATUS: read_value[1:0] = {core_busy_sync, core_ready_sync};
      INDEX_IRQ_STATUS: read_value[1:0] = irq_status_next;
      INDEX_IRQ_ENABLE: read_value[1:0] = irq_enable_next;
      INDEX_FRAME_SIZE: begin
        read_value[12:0] = frame_width_next;
        read_value[28:16] = frame_height_next;
      end
      INDEX_STRENGTH: read_value[15:0] = strength_threshold_next;
      default: read_value[7:0] = coherence_threshold_next;
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ahb_hrdata <= '0;
    end else if (accept) begin
      ahb_hrdata <= (aligned && !ahb_hwrite && register_space) ? read_value : '0;
    end
  end

  // events from the core
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      done_ack <= 1'b0;
      error_ack <= 1'b0;
    end else begin
      done_ack <= done_req_sync;
      error_ack <= error_req_sync;
    end
  end

  // configuration handshake
  // A core leaving reset can still see a request that has just fallen, so
  // the word is reloaded only after the request has been low for two cycles.
  logic cfg_req_was_low;
  logic cfg_launch;

  assign cfg_launch = rst_fabric_n & ~cfg_req & cfg_req_was_low & ~cfg_ack_sync;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      cfg_req <= 1'b0;
      cfg_req_was_low <= 1'b0;
    end else begin
      cfg_req_was_low <= ~cfg_req;
      if (cfg_launch) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (cfg_launch) begin
      cfg_word <= {coherence_threshold, strength_threshold, frame_height, frame_width, ctrl_enable};
    end
  end

  // table words
  logic [31:0] table_low;
  logic [10:0] table_address;
  logic tbl_launch;

  // These hold through a fabric reset, but must not load while it is low,
  // when the bus still carries the data phase that the reset cut off.
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric_n && write_table_low) begin
      table_low <= ahb_hwdata;
    end
    if (rst_fabric_n && accept && table_high) begin
      table_address <= ahb_haddr[13:3];
    end
  end

  assign tbl_launch = rst_fabric_n && (response == RESP_WAIT) && core_ready_sync && !tbl_req && !tbl_ack_sync;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      tbl_req <= 1'b0;
    end else if (tbl_launch) begin
      tbl_req <= 1'b1;
    end else if (!core_ready_sync || tbl_ack_sync) begin
      tbl_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (tbl_launch) begin
      tbl_word <= {ahb_hwdata, table_low};
      tbl_addr <= table_address;
    end
  end

endmodule
