module core_link (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic [50:0] cfg_word,
  input  logic        tbl_req,
  input  logic [63:0] tbl_word,
  input  logic [10:0] tbl_addr,
  input  logic        done_ack,
  input  logic        error_ack,

  output logic        cfg_ack,
  output logic        tbl_ack,
  output logic        done_req,
  output logic        error_req,
  output logic        core_ready,
  output logic        core_busy,

  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [12:0] cfg_width,
  output logic [12:0] cfg_height,
  output logic [15:0] cfg_strength,
  output logic [7:0]  cfg_coherence,
  output logic        tbl_pending,
  output logic [63:0] tbl_data,
  output logic [10:0] tbl_bank_word,
  input  logic        tbl_done,
  input  logic        frame_done,
  input  logic        frame_error,
  input  logic        busy
);

  // synchronizers from the fabric
  logic cfg_req_sync;
  logic tbl_req_sync;
  logic done_ack_sync;
  logic error_ack_sync;

  sync_cell u_sync_cfg_req (
    .clk(clk_core),
    .d(cfg_req),
    .q(cfg_req_sync)
  );

  sync_cell u_sync_tbl_req (
    .clk(clk_core),
    .d(tbl_req),
    .q(tbl_req_sync)
  );

  sync_cell u_sync_done_ack (
    .clk(clk_core),
    .d(done_ack),
    .q(done_ack_sync)
  );

  sync_cell u_sync_error_ack (
    .clk(clk_core),
    .d(error_ack),
    .q(error_ack_sync)
  );

  // configuration
  // A request that is already up when the reset ends carries a word copied
  // before the reset, so it is acknowledged without being taken, and the
  // next request brings a copy made after the reset.
  logic cfg_take;
  logic cfg_stale;

  assign cfg_take = cfg_req_sync & ~cfg_ack;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_stale <= 1'b1;
      cfg_valid <= 1'b0;
      core_ready <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_width <= '0;
      cfg_height <= '0;
      cfg_strength <= '0;
      cfg_coherence <= '0;
    end else begin
      core_ready <= cfg_valid;
      if (!cfg_req_sync)
        cfg_stale <= 1'b0;
      if (cfg_take) begin
        cfg_ack <= 1'b1;
        if (!cfg_stale) begin
          cfg_valid <= 1'b1;
          {cfg_coherence, cfg_strength, cfg_height, cfg_width, cfg_enable} <= cfg_word;
        end
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // table words
  // A request that falls while its word is pending was abandoned by the
  // fabric (ERROR or fabric reset), so its write is finished without an
  // acknowledge that a later request would take as its own.
  logic tbl_take;
  logic tbl_dropped;

  assign tbl_take = tbl_req_sync & ~tbl_pending & ~tbl_ack;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tbl_pending <= 1'b0;
      tbl_ack <= 1'b0;
      tbl_dropped <= 1'b0;
    end else if (tbl_take) begin
      tbl_pending <= 1'b1;
      tbl_dropped <= 1'b0;
    end else if (tbl_pending) begin
      if (!tbl_req_sync) begin
        tbl_dropped <= 1'b1;
      end
      if (tbl_done) begin
        tbl_pending <= 1'b0;
        tbl_ack <= tbl_req_sync & ~tbl_dropped;
      end
    end else if (!tbl_req_sync) begin
      tbl_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (tbl_take) begin
      tbl_data <= tbl_word;
      tbl_bank_word <= tbl_addr;
    end
  end

  // events
  // A pulse that finds the pair busy is held and sent once the pair is idle.
  // Further pulses in the meantime merge into the held one.
  logic done_held;
  logic error_held;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_req <= 1'b0;
      done_held <= 1'b0;
    end else if (!done_req && !done_ack_sync && (frame_done || done_held)) begin
      done_req <= 1'b1;
      done_held <= 1'b0;
    end else begin
      if (done_req && done_ack_sync) begin
        done_req <= 1'b0;
      end
      if (frame_done) begin
        done_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      error_req <= 1'b0;
      error_held <= 1'b0;
    end else if (!error_req && !error_ack_sync && (frame_error || error_held)) begin
      error_req <= 1'b1;
      error_held <= 1'b0;
    end else begin
      if (error_req && error_ack_sync) begin
        error_req <= 1'b0;
      end
      if (frame_error) begin
        error_held <= 1'b1;
      end
    end
  end

  // status
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= busy;
    end
  end

endmodule
