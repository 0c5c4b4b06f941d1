module top_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tbl_pending,
  input  logic [63:0] tbl_data,
  input  logic [10:0] tbl_bank_word,
  output logic        tbl_done,

  input  logic        window_item,
  output logic        table_load,
  output logic [1:0]  table_beat,
  output logic [15:0] table_data,
  output logic        table_write,
  output logic [10:0] table_address
);

  // the write reaches the tile port one edge after issue and the banks at the 14th edge,
  // and the acknowledge follows one edge later as a margin
  localparam logic [3:0] DRAIN_CYCLES = 4'd14;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_SLOT,
    STATE_DRAIN,
    STATE_CLEAR
  } state_t;

  state_t     state;
  logic [1:0] beat;
  logic [3:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      beat <= '0;
      drain <= '0;
      table_load <= 1'b0;
      table_write <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      table_load <= 1'b0;
      table_write <= 1'b0;
      tbl_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          beat <= '0;
          if (tbl_pending)
            state <= STATE_LOAD;
        end
        STATE_LOAD: begin
          table_load <= 1'b1;
          beat <= beat + 2'd1;
          if (beat == 2'd3)
            state <= STATE_SLOT;
        end
        // write only into a slot that carries no item
        STATE_SLOT: begin
          if (!window_item) begin
            table_write <= 1'b1;
            drain <= DRAIN_CYCLES;
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          drain <= drain - 4'd1;
          if (drain == '0) begin
            tbl_done <= 1'b1;
            state <= STATE_CLEAR;
          end
        end
        default: begin
          if (!tbl_pending)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_LOAD) begin
      table_beat <= beat;
      table_data <= tbl_data[16*beat +: 16];
    end
    if (state == STATE_SLOT)
      table_address <= tbl_bank_word;
  end

endmodule
