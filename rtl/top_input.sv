module top_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [9:0]  in_data,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  output logic        in_ready,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [12:0] cfg_width,
  input  logic [12:0] cfg_height,
  input  logic [15:0] cfg_strength,
  input  logic [7:0]  cfg_coherence,
  output logic [15:0] strength,
  output logic [7:0]  coherence,

  input  logic        credit_return,
  output logic        frame_error,
  output logic        busy,

  output logic        step_valid,
  output logic [9:0]  step_pixel,
  output logic        step_shift,
  output logic        step_first,
  output logic        step_item,
  output logic        step_flush,
  output logic        step_read,
  output logic        step_write,
  output logic [2:0]  step_phase,
  output logic [10:0] step_group,
  output logic [3:0]  step_buffer,
  output logic [14:0] step_source,
  output logic        step_frame,
  output logic        step_sof,
  output logic        step_eol,
  output logic        step_eof
);

  localparam int CREDIT_BITS = $clog2(zoom_pkg::FIFO_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDITS_FULL = CREDIT_BITS'(zoom_pkg::FIFO_DEPTH);
  localparam logic [2:0] SOURCE_PIXEL = 3'd4;

  function automatic logic [12:0] clamp_size(input logic [12:0] size);
    if (size < 13'd8)
      return 13'd8;
    if (size > 13'd4096)
      return 13'd4096;
    return size;
  endfunction

  // configuration sampled every cycle
  logic [12:0] sampled_width_less2;
  logic [12:0] sampled_height_less2;
  logic [15:0] sampled_strength;
  logic [7:0]  sampled_coherence;

  always_ff @(posedge clk) begin
    sampled_width_less2 <= clamp_size(cfg_width) - 13'd2;
    sampled_height_less2 <= clamp_size(cfg_height) - 13'd2;
    sampled_strength <= cfg_strength;
    sampled_coherence <= cfg_coherence;
  end

  // position of the next step
  logic        active;
  logic        frame_bit;
  logic [12:0] column;
  logic        col_first;
  logic        col_second;
  logic        col_third;
  logic        col_inner;
  logic        col_last;
  logic        col_flush1;
  logic        col_flush2;
  logic [2:0]  phase;
  logic [10:0] group;
  logic [12:0] row;
  logic [3:0]  row_low;
  logic        row_inner;
  logic        row_last;
  logic        row_flush1;
  logic        row_flush2;
  logic [1:0]  row_buffer;

  logic [12:0] width_less2;
  logic [12:0] height_less2;
  logic [CREDIT_BITS-1:0] credits;
  logic        in_ready_q;

  logic hflush;
  logic vflush;
  logic pixel_here;
  logic item_here;
  logic row_end;
  logic frame_end;
  logic accept;
  logic start;
  logic credit_free;
  logic flush_go;
  logic step;
  logic error;

  assign hflush = col_flush1 | col_flush2;
  assign vflush = row_flush1 | row_flush2;
  assign pixel_here = ~hflush & ~vflush;
  assign item_here = row_inner & col_inner;
  assign row_end = row_inner ? col_flush2 : col_last;
  assign frame_end = row_end & row_flush2;

  // step decision
  assign accept = in_valid & in_ready_q;
  assign start = ~active & accept & in_sof;
  assign credit_free = (credits != '0) | credit_return;
  assign flush_go = active & ~pixel_here & (~item_here | credit_free);
  assign step = active ? (pixel_here ? accept : flush_go) : start;

  // position after a step
  logic        active_next;
  logic [12:0] column_next;
  logic        col_first_next;
  logic        col_second_next;
  logic        col_third_next;
  logic        col_inner_next;
  logic        col_last_next;
  logic        col_flush1_next;
  logic        col_flush2_next;
  logic [2:0]  phase_next;
  logic [10:0] group_next;
  logic [12:0] row_next;
  logic [3:0]  row_low_next;
  logic        row_inner_next;
  logic        row_last_next;
  logic        row_flush1_next;
  logic        row_flush2_next;
  logic [1:0]  row_buffer_next;

  always_comb begin
    active_next = active | start;
    column_next = column + 13'd1;
    col_first_next = 1'b0;
    col_second_next = col_first;
    col_third_next = col_second;
    col_inner_next = col_inner | col_second;
    col_last_next = active & (column == width_less2);
    col_flush1_next = col_last;
    col_flush2_next = col_flush1;
    phase_next = {phase[1:0], phase[2]};
    group_next = group + {10'd0, phase[2]};
    row_next = row;
    row_low_next = row_low;
    row_inner_next = row_inner;
    row_last_next = row_last;
    row_flush1_next = row_flush1;
    row_flush2_next = row_flush2;
    row_buffer_next = row_buffer;

    if (row_end) begin
      column_next = '0;
      col_first_next = 1'b1;
      col_second_next = 1'b0;
      col_third_next = 1'b0;
      col_inner_next = 1'b0;
      col_last_next = 1'b0;
      col_flush1_next = 1'b0;
      col_flush2_next = 1'b0;
      phase_next = 3'b001;
      group_next = '0;
      row_next = row + 13'd1;
      row_low_next = {row_low[2:0], 1'b0};
      row_inner_next = row_inner | row_low[1];
      row_last_next = row == height_less2;
      row_flush1_next = row_last;
      row_flush2_next = row_flush1;
      row_buffer_next = row_buffer + 2'd1;
    end

    if (frame_end) begin
      active_next = 1'b0;
      row_next = '0;
      row_low_next = 4'b0001;
      row_inner_next = 1'b0;
      row_last_next = 1'b0;
      row_flush1_next = 1'b0;
      row_flush2_next = 1'b0;
      row_buffer_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      column <= '0;
      col_first <= 1'b1;
      col_second <= 1'b0;
      col_third <= 1'b0;
      col_inner <= 1'b0;
      col_last <= 1'b0;
      col_flush1 <= 1'b0;
      col_flush2 <= 1'b0;
      phase <= 3'b001;
      group <= '0;
      row <= '0;
      row_low <= 4'b0001;
      row_inner <= 1'b0;
      row_last <= 1'b0;
      row_flush1 <= 1'b0;
      row_flush2 <= 1'b0;
      row_buffer <= '0;
    end else if (step) begin
      active <= active_next;
      column <= column_next;
      col_first <= col_first_next;
      col_second <= col_second_next;
      col_third <= col_third_next;
      col_inner <= col_inner_next;
      col_last <= col_last_next;
      col_flush1 <= col_flush1_next;
      col_flush2 <= col_flush2_next;
      phase <= phase_next;
      group <= group_next;
      row <= row_next;
      row_low <= row_low_next;
      row_inner <= row_inner_next;
      row_last <= row_last_next;
      row_flush1 <= row_flush1_next;
      row_flush2 <= row_flush2_next;
      row_buffer <= row_buffer_next;
    end
  end

  // frame start
  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_bit <= 1'b0;
    else if (start)
      frame_bit <= ~frame_bit;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      width_less2 <= sampled_width_less2;
      height_less2 <= sampled_height_less2;
      strength <= sampled_strength;
      coherence <= sampled_coherence;
    end
  end

  // credits
  logic [CREDIT_BITS:0] credit_sum;
  logic ready_idle;
  logic ready_after_step;
  logic ready_after_hold;

  assign credit_sum = {1'b0, credits} + {{CREDIT_BITS{1'b0}}, credit_return};
  assign ready_idle = cfg_valid & cfg_enable;

  always_comb begin
    ready_after_step = ready_idle;
    if (active_next) begin
      ready_after_step = ~(row_flush1_next | row_flush2_next | col_flush1_next | col_flush2_next);
      if (row_inner_next & col_inner_next & (credit_sum <= {{CREDIT_BITS{1'b0}}, item_here}))
        ready_after_step = 1'b0;
    end
    ready_after_hold = ready_idle;
    if (active) begin
      ready_after_hold = pixel_here;
      if (item_here & (credit_sum == '0))
        ready_after_hold = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS_FULL;
      in_ready_q <= 1'b0;
    end else begin
      credits <= credit_sum[CREDIT_BITS-1:0] - {{(CREDIT_BITS-1){1'b0}}, step & item_here};
      in_ready_q <= step ? ready_after_step : ready_after_hold;
    end
  end

  assign in_ready = in_ready_q & rst_n;

  // errors and status
  assign error = accept & (active ? (in_sof | (in_eol ^ col_last)) : (~in_sof | in_eol));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
      busy <= 1'b0;
    end else begin
      frame_error <= error;
      busy <= active | (credits != CREDITS_FULL);
    end
  end

  // step record
  logic       step_clk;
  logic [1:0] buffer_offset [4];
  logic [2:0] source [5];

  always_comb begin
    for (int k = 0; k < 4; k++)
      buffer_offset[k] = row_buffer + 2'(k);
    source[0] = {1'b0, buffer_offset[0]};
    source[1] = {1'b0, buffer_offset[1]};
    source[2] = {1'b0, buffer_offset[2]};
    source[3] = {1'b0, buffer_offset[3]};
    source[4] = SOURCE_PIXEL;
    // top rows replicate row 0
    if (row_low[2] | row_low[3])
      source[0] = 3'd0;
    if (row_low[2])
      source[1] = 3'd0;
    // flush rows replicate row H - 1
    if (row_flush1)
      source[4] = {1'b0, buffer_offset[3]};
    if (row_flush2) begin
      source[3] = {1'b0, buffer_offset[2]};
      source[4] = {1'b0, buffer_offset[2]};
    end
  end

  // a last group that starts on phase 0 is written in the first flush step, away from its read
  logic read_here;
  logic group_done;
  logic write_here;

  assign read_here = row_inner & ~hflush & phase[0];
  assign group_done = phase[2] | (col_last & ~(row_inner & phase[0]));
  assign write_here = ~vflush & ((~hflush & group_done) | (col_flush1 & phase[1]));

  clock_gate u_gate_step (
    .clk(clk),
    .enable(step),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= step;
  end

  always_ff @(posedge step_clk) begin
    step_pixel <= in_data;
    step_shift <= row_inner;
    step_first <= col_first;
    step_item <= item_here;
    step_flush <= hflush;
    step_read <= read_here;
    step_write <= write_here;
    step_phase <= phase;
    step_group <= group;
    step_buffer <= 4'b0001 << row_buffer;
    step_source <= {source[4], source[3], source[2], source[1], source[0]};
    step_frame <= frame_bit;
    step_sof <= row_low[2] & col_third;
    step_eol <= row_inner & col_flush2;
    step_eof <= row_flush2 & col_flush2;
  end

endmodule
