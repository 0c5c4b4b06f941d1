--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -19,7 +19,7 @@
   output logic        irq,
 
   output logic        cfg_req,
-  output logic [50:0] cfg_word,
+  output logic [zoom_pkg::CONFIG_BITS-1:0] cfg_word,
   output logic        tbl_req,
   output logic [63:0] tbl_word,
   output logic [10:0] tbl_addr,
@@ -34,7 +34,7 @@
   input  logic        core_busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5A4D0A00;
+  localparam logic [31:0] ID_VALUE = 32'h5A4D0A01;
 
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ = 2'b11;
@@ -250,6 +250,19 @@
     end
   end
 
+  // bypass control
+  logic ctrl_bypass;
+  logic ctrl_bypass_next;
+
+  assign ctrl_bypass_next = write_ctrl ? ahb_hwdata[1] : ctrl_bypass;
+
+  always_ff @(posedge clk_fabric) begin
+    if (!rst_fabric_n)
+      ctrl_bypass <= 1'b0;
+    else
+      ctrl_bypass <= ctrl_bypass_next;
+  end
+
   // read data
   // The read word is taken from the next values, so that a read directly
   // behind a write to the same register returns the written value.
@@ -259,7 +272,7 @@
     read_value = '0;
     case (ahb_haddr[4:2])
       INDEX_ID: read_value = ID_VALUE;
-      INDEX_CTRL: read_value[0] = ctrl_enable_next;
+      INDEX_CTRL: read_value[1:0] = {ctrl_bypass_next, ctrl_enable_next};
       INDEX_STATUS: read_value[1:0] = {core_busy_sync, core_ready_sync};
       INDEX_IRQ_STATUS: read_value[1:0] = irq_status_next;
       INDEX_IRQ_ENABLE: read_value[1:0] = irq_enable_next;
@@ -315,7 +328,7 @@
 
   always_ff @(posedge clk_fabric) begin
     if (cfg_launch) begin
-      cfg_word <= {coherence_threshold, strength_threshold, frame_height, frame_width, ctrl_enable};
+      cfg_word <= {ctrl_bypass, coherence_threshold, strength_threshold, frame_height, frame_width, ctrl_enable};
     end
   end
 
--- a/rtl/core_link.sv
+++ b/rtl/core_link.sv
@@ -3,7 +3,7 @@
   input  logic        rst_n,
 
   input  logic        cfg_req,
-  input  logic [50:0] cfg_word,
+  input  logic [zoom_pkg::CONFIG_BITS-1:0] cfg_word,
   input  logic        tbl_req,
   input  logic [63:0] tbl_word,
   input  logic [10:0] tbl_addr,
@@ -23,6 +23,7 @@
   output logic [12:0] cfg_height,
   output logic [15:0] cfg_strength,
   output logic [7:0]  cfg_coherence,
+  output logic        cfg_bypass,
   output logic        tbl_pending,
   output logic [63:0] tbl_data,
   output logic [10:0] tbl_bank_word,
@@ -90,7 +91,7 @@
         cfg_ack <= 1'b1;
         if (!cfg_stale) begin
           cfg_valid <= 1'b1;
-          {cfg_coherence, cfg_strength, cfg_height, cfg_width, cfg_enable} <= cfg_word;
+          {cfg_coherence, cfg_strength, cfg_height, cfg_width, cfg_enable} <= cfg_word[50:0];
         end
       end else if (!cfg_req_sync) begin
         cfg_ack <= 1'b0;
@@ -98,6 +99,12 @@
     end
   end
 
+  // No frame starts before a word taken after the reset, so BYPASS needs no reset.
+  always_ff @(posedge clk_core) begin
+    if (cfg_take && !cfg_stale)
+      cfg_bypass <= cfg_word[zoom_pkg::CONFIG_BITS-1];
+  end
+
   // table words
   // A request that falls while its word is pending was abandoned by the
   // fabric (ERROR or fabric reset), so its write is finished without an
--- a/rtl/top_input.sv
+++ b/rtl/top_input.sv
@@ -17,6 +17,8 @@
   input  logic [7:0]  cfg_coherence,
   output logic [15:0] strength,
   output logic [7:0]  coherence,
+  input  logic        cfg_bypass,
+  output logic        bypass,
 
   input  logic        credit_return,
   output logic        frame_error,
@@ -249,6 +251,18 @@
     end
   end
 
+  // bypass, sampled and latched as the thresholds
+  logic sampled_bypass;
+
+  always_ff @(posedge clk) begin
+    sampled_bypass <= cfg_bypass;
+  end
+
+  always_ff @(posedge clk) begin
+    if (start)
+      bypass <= sampled_bypass;
+  end
+
   // credits
   logic [CREDIT_BITS:0] credit_sum;
   logic ready_idle;
--- a/rtl/top_output.sv
+++ b/rtl/top_output.sv
@@ -9,6 +9,7 @@
   input  logic        patch_eol,
   input  logic        patch_eof,
   input  logic [31:0] average,
+  output logic        average_sof,
 
   output logic [39:0] out_data,
   output logic        out_valid,
@@ -54,6 +55,9 @@
       stage_valid <= delay_valid[27:1];
   end
 
+  // sof of the item that the average register takes next
+  assign average_sof = delay_item[27][40];
+
   for (genvar s = 2; s <= 28; s++) begin : g_delay
     top_gated_register #(
       .WIDTH(ITEM_BITS)
--- a/rtl/top_residual.sv
+++ b/rtl/top_residual.sv
@@ -5,6 +5,8 @@
 
   input  logic [3:0]       resid_valid,
   input  logic [3:0][39:0] resid_data,
+  input  logic             bypass,
+  input  logic             average_sof,
   output logic [31:0]      average
 );
 
@@ -98,9 +100,16 @@
       rounded[q] = total[q] + 12'd8;
   end
 
+  // A frame's first item takes the BYPASS latched at its start, and the rest of the frame keeps it.
+  logic held_bypass;
+  logic item_bypass;
+
+  assign item_bypass = average_sof ? bypass : held_bypass;
+
   always_ff @(posedge average_clk) begin
+    held_bypass <= item_bypass;
     for (int q = 0; q < 4; q++)
-      average[8*q +: 8] <= rounded[q][11:4];
+      average[8*q +: 8] <= item_bypass ? 8'd0 : rounded[q][11:4];
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/zoom_pkg.sv
+++ b/rtl/zoom_pkg.sv
@@ -7,6 +7,9 @@
   localparam int DIFF_BITS = 11;
   localparam int RES_BITS = 10;
 
+  // configuration word, BYPASS on top
+  localparam int CONFIG_BITS = 52;
+
   // output FIFO entries and initial credits
   localparam int FIFO_DEPTH = 40;
 
--- a/rtl/zoom_top.sv
+++ b/rtl/zoom_top.sv
@@ -53,7 +53,7 @@
 
   // fabric registers and crossings
   logic        cross_cfg_req;
-  logic [50:0] cross_cfg_word;
+  logic [zoom_pkg::CONFIG_BITS-1:0] cross_cfg_word;
   logic        cross_tbl_req;
   logic [63:0] cross_tbl_word;
   logic [10:0] cross_tbl_addr;
@@ -103,6 +103,7 @@
   logic [12:0] cfg_height;
   logic [15:0] cfg_strength;
   logic [7:0]  cfg_coherence;
+  logic        cfg_bypass;
   logic        tbl_pending;
   logic [63:0] tbl_data;
   logic [10:0] tbl_bank_word;
@@ -133,6 +134,7 @@
     .cfg_height(cfg_height),
     .cfg_strength(cfg_strength),
     .cfg_coherence(cfg_coherence),
+    .cfg_bypass(cfg_bypass),
     .tbl_pending(tbl_pending),
     .tbl_data(tbl_data),
     .tbl_bank_word(tbl_bank_word),
@@ -146,6 +148,7 @@
   logic        credit_return;
   logic [15:0] strength;
   logic [7:0]  coherence;
+  logic        bypass;
   logic        step_valid;
   logic [9:0]  step_pixel;
   logic        step_shift;
@@ -180,6 +183,8 @@
     .cfg_coherence(cfg_coherence),
     .strength(strength),
     .coherence(coherence),
+    .cfg_bypass(cfg_bypass),
+    .bypass(bypass),
     .credit_return(credit_return),
     .frame_error(frame_error),
     .busy(busy),
@@ -551,6 +556,7 @@
 
   // residual ensemble
   logic [31:0] average;
+  logic        average_sof;
 
   top_residual u_residual (
     .clk(clk_core),
@@ -558,6 +564,8 @@
     .scan_en(scan_en),
     .resid_valid(resid_valid),
     .resid_data(resid_data),
+    .bypass(bypass),
+    .average_sof(average_sof),
     .average(average)
   );
 
@@ -572,6 +580,7 @@
     .patch_eol(patch_eol),
     .patch_eof(patch_eof),
     .average(average),
+    .average_sof(average_sof),
     .out_data(out_data),
     .out_valid(out_valid),
     .out_sof(out_sof),
--- a/tb/tb_zoom.sv
+++ b/tb/tb_zoom.sv
@@ -26,6 +26,7 @@
   localparam int F_ALTERNATE = 8;
   localparam int F_CHECK = 9;
   localparam int F_CHECK_ROWS = 10;
+  localparam int F_BYPASS = 11;
   localparam int CHECK_ROW_CRC = 1;
 
   // register map
@@ -38,7 +39,8 @@
   localparam logic [15:0] REG_STRENGTH = 16'h0018;
   localparam logic [15:0] REG_COHERENCE = 16'h001C;
   localparam logic [15:0] TABLE_BASE = 16'h4000;
-  localparam logic [31:0] ID_VALUE = 32'h5A4D0A00;
+  localparam logic [31:0] ID_VALUE = 32'h5A4D0A01;
+  localparam logic [31:0] CTRL_MASK = 32'h3;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h04380780;
   localparam logic [31:0] STRENGTH_RESET = 32'h00000100;
   localparam logic [31:0] COHERENCE_RESET = 32'h00000040;
@@ -60,6 +62,8 @@
   localparam real PROGRESS_LIMIT = 20000.0;
   localparam real RUN_LIMIT = 200000.0;
   localparam int ERROR_LIMIT = 60;
+  // pixel (2, 2) to quad (0, 0) with an empty FIFO
+  localparam int FIRST_QUAD_CYCLES = 37;
 
   // ports
   logic clk_core = 1'b0;
@@ -335,6 +339,12 @@
   bit hold_pending = 1'b0;
   logic [41:0] hold_value;
 
+  // cycles from pixel (2, 2) to quad (0, 0) of each frame
+  localparam int LATENCY_FRAMES = 32;
+  int origin_frame = -1;
+  realtime origin_time = 0.0;
+  int first_latency [LATENCY_FRAMES];
+
   function automatic void expect_push(int frame, int mask);
     expect_frame.push_back(frame);
     expect_mask.push_back(mask);
@@ -389,6 +399,8 @@
     end
     row = sink_count / sink_width;
     column = sink_count % sink_width;
+    if (sink_count == 0 && origin_frame == sink_frame && sink_frame < LATENCY_FRAMES)
+      first_latency[sink_frame] = int'(($realtime - origin_time) / core_period);
 
     if (frame_field(sink_frame, F_CHECK) == CHECK_ROW_CRC) begin
       if (got[40] !== (sink_count == 0) || got[41] !== (column == sink_width - 1))
@@ -621,6 +633,10 @@
         end
         source_row = r;
         source_column = c;
+        if (r == 2 && c == 2) begin
+          origin_frame = frame;
+          origin_time = $realtime;
+        end
         if (c == width - 1) begin
           if (stall_input_eol > 0 && stall_left < stall_input_eol)
             stall_left = stall_input_eol;
@@ -649,6 +665,7 @@
   bit bus_locked = 1'b0;
   bit bus_finished = 1'b0;
   bit fabric_release_pending = 1'b0;
+  bit core_release_pending = 1'b0;
   int other_wait_states = 2;
 
   task automatic bus_lock();
@@ -749,6 +766,10 @@
       rst_fabric_n = 1'b1;
       fabric_release_pending = 1'b0;
     end
+    if (core_release_pending) begin
+      rst_core_n = 1'b1;
+      core_release_pending = 1'b0;
+    end
     bus_address_phase(0);
     address = 0;
     issued = 1;
@@ -937,11 +958,19 @@
     #(CONFIG_SETTLE);
   endtask
 
+  task automatic set_ctrl(logic [31:0] value);
+    reg_write(REG_CTRL, value);
+    shadow_ctrl = value & CTRL_MASK;
+  endtask
+
   task automatic set_enable(logic enable);
-    reg_write(REG_CTRL, {31'b0, enable});
-    shadow_ctrl = {31'b0, enable};
+    set_ctrl({shadow_ctrl[31:1], enable});
   endtask
 
+  function automatic logic [31:0] frame_ctrl(int frame, logic enable = 1'b1);
+    return {30'b0, frame_field(frame, F_BYPASS) != 0, enable} & CTRL_MASK;
+  endfunction
+
   task automatic set_irq_enable(logic [1:0] enables);
     reg_write(REG_IRQ_ENABLE, {30'b0, enables});
     shadow_irq_enable = {30'b0, enables};
@@ -971,8 +1000,8 @@
       reg_write(REG_COHERENCE, shadow_coherence);
       changed = 1'b1;
     end
-    if (shadow_ctrl[0] !== enable) begin
-      set_enable(enable);
+    if (shadow_ctrl !== frame_ctrl(frame, enable)) begin
+      set_ctrl(frame_ctrl(frame, enable));
       changed = 1'b1;
     end
     if (changed && wait_settle)
@@ -1843,7 +1872,7 @@
                  16'hFFFC};
     aliases = '{16'h0000, 16'h8000, 16'hC000};
     writable = '{REG_CTRL, REG_IRQ_ENABLE, REG_FRAME_SIZE, REG_STRENGTH, REG_COHERENCE};
-    masks = '{32'h1, 32'h3, FRAME_SIZE_MASK, 32'hFFFF, 32'hFF};
+    masks = '{CTRL_MASK, 32'h3, FRAME_SIZE_MASK, 32'hFFFF, 32'hFF};
 
     // reads of unmapped offsets and of the table window
     foreach (unmapped[n])
@@ -1982,6 +2011,7 @@
     bus_expect(3, BUS_OKAY, 32'h3, 1'b1);
     bus_unlock();
 
+
     // the word is unchanged by the refused and unmapped writes
     configure(0);
     settle();
@@ -2051,6 +2081,225 @@
     end_run(2'b01);
   endtask
 
+  // the next frame must start while quads of this one are still to come
+  task automatic check_overlap(int frame);
+    wait_pixel(frame + 1, 0, 0);
+    if (sink_frame != frame)
+      fail($sformatf("frame %0d started after the last quad of frame %0d", frame + 1, frame));
+  endtask
+
+  task automatic run_bypass();
+    int last_row;
+    int last_column;
+    int toggled;
+    bit taken;
+
+    ready_percent = 100;
+    reg_check(REG_ID, 32'h5A4D0A01);
+    last_row = frame_field(0, F_HEIGHT) - 1;
+    last_column = frame_field(0, F_WIDTH) - 1;
+    toggled = 6;
+
+    // BYPASS on and off over back-to-back frames at full rate, written just after the
+    // last pixel of a frame, just after the first (so that it reaches the core before
+    // the frame's first item reaches the average) and in mid-frame. Every frame must
+    // keep the BYPASS it started with.
+    configure(0);
+    measure = 1'b1;
+    fork
+      for (int f = 0; f < toggled; f++)
+        send_frame(f, 1);
+      for (int f = 0; f + 1 < toggled; f++) begin
+        if (f < 2)
+          wait_pixel(f, last_row, last_column);
+        else if (f < 4)
+          wait_pixel(f, 0, 1);
+        else
+          wait_pixel(f, 4, 0);
+        set_ctrl(frame_ctrl(f + 1));
+        reg_check(REG_CTRL, frame_ctrl(f + 1));
+        check_overlap(f);
+      end
+    join
+    measure = 1'b0;
+    if (accepted_pixels != valid_cycles)
+      fail($sformatf("%0d pixels in %0d cycles with in_valid high", accepted_pixels, valid_cycles));
+    wait_drained();
+
+    for (int f = 0; f < toggled; f++)
+      if (first_latency[f] != FIRST_QUAD_CYCLES)
+        fail($sformatf("frame %0d (BYPASS %0d): %0d cycles from pixel (2, 2) to its quad, expected %0d", f,
+                       frame_field(f, F_BYPASS), first_latency[f], FIRST_QUAD_CYCLES));
+    check_irq_status(2'b01);
+
+    // the same frames with the output stalled, so that the last items of each frame
+    // wait in the FIFO while the next frame starts
+    ready_percent = 60;
+    gap_percent = 10;
+    stall_output_eol_min = 20;
+    stall_output_eol_max = 120;
+    configure(0);
+    fork
+      for (int f = 0; f < toggled; f++)
+        send_frame(f, 1);
+      for (int f = 0; f + 1 < toggled; f++) begin
+        wait_pixel(f, last_row, last_column);
+        set_ctrl(frame_ctrl(f + 1));
+        check_overlap(f);
+      end
+    join
+    wait_drained();
+    ready_percent = 100;
+    gap_percent = 0;
+    stall_output_eol_max = 0;
+    check_irq_status(2'b01);
+
+    // a table word written in a bypassed frame, which that frame reads and must not
+    // show, and which the next frame must show
+    configure(6);
+    fork
+      send_frame(6, 1);
+      begin
+        wait_pixel(6, 5, 0);
+        reg_check(REG_STATUS, 32'h3);
+        table_write_checked(write_index(0), write_value(0));
+      end
+    join
+    configure(7);
+    send_frame(7, 1);
+    wait_drained();
+    check_irq_status(2'b01);
+
+    // BYPASS alone does not enable the engine
+    set_ctrl(32'h2);
+    reg_check(REG_CTRL, 32'h2);
+    settle();
+    offer(10'(case_data[frame_field(5, F_PIXELS)][9:0]), 1'b1, 1'b0, 300, taken);
+    if (taken)
+      fail("pixel taken with CTRL.BYPASS set and CTRL.ENABLE clear");
+    configure(5, 1'b0);
+    fork
+      send_frame(5, 1);
+      reg_check(REG_CTRL, 32'h3);
+    join
+    end_run(2'b01);
+  endtask
+
+  // the quads of a frame cut by a core reset show its BYPASS only when some came out
+  function automatic void check_quads_before_reset(int frame);
+    if (sink_frame != frame || sink_count < frame_field(frame, F_WIDTH))
+      fail($sformatf("frame %0d: fewer than a row of quads before the core reset", frame));
+  endfunction
+
+  task automatic reset_core_in_frame(int frame, int row);
+    wait_pixel(frame, row, 10);
+    core_reset_fall(0.5);
+    source_abort = 1'b1;
+    core_reset_rise(4, 0.5);
+    check_quads_before_reset(frame);
+    sink_abandon(frame);
+    wait (source_frame < 0);
+  endtask
+
+  task automatic run_bypass_reset();
+    ready_percent = 100;
+
+    // core reset in mid-traffic with BYPASS set. The registers keep it, so the frame
+    // offered through the reset is bypassed. The release comes with the address phase
+    // of a CTRL read.
+    configure(0);
+    fork
+      send_frame(0, 1);
+      begin
+        wait_pixel(0, 6, 10);
+        core_reset_fall(0.5);
+        source_abort = 1'b1;
+        core_cycles(4);
+        check_quads_before_reset(0);
+        sink_abandon(0);
+        wait (source_frame < 0);
+      end
+    join
+    fork
+      send_frame(1, 1);
+      begin
+        core_cycles(100);
+        core_release_pending = 1'b1;
+        reg_check(REG_CTRL, 32'h3);
+        if (core_release_pending)
+          fail("core reset not released");
+        reg_check(REG_STATUS, '0);
+      end
+    join
+    wait_drained();
+    check_irq_status(2'b01);
+
+    // minimum resets clear the frame bit, so the frames on either side of the second
+    // reset carry the same bit, and the later one must still take its own BYPASS.
+    // BYPASS is written before the reset, as firmware must.
+    for (int f = 2; f < 4; f++) begin
+      core_reset_fall(0.5);
+      core_reset_rise(4, 0.5);
+      wait_core_ready();
+      configure(f);
+      fork
+        send_frame(f, 1);
+        begin
+          wait_pixel(f, 3, 0);
+          set_ctrl(frame_ctrl(f + 1));
+          settle();
+          reset_core_in_frame(f, 11);
+        end
+      join
+      wait_core_ready();
+      send_frame(f + 1, 1);
+      wait_drained();
+    end
+    check_irq_status(2'b01);
+
+    // fabric reset just after the first pixel of a bypassed frame, so that CTRL at its
+    // reset value reaches the core before the frame's first item reaches the average.
+    // The frame runs on bypassed, and the first access after the release reads CTRL.
+    configure(5);
+    fork
+      send_frame(5, 1);
+      begin
+        wait_pixel(5, 0, 1);
+        fabric_reset_assert(5);
+        reg_check(REG_CTRL, '0);
+        if (fabric_release_pending)
+          fail("fabric reset not released");
+        reg_check(REG_ID, ID_VALUE);
+        reg_check(REG_FRAME_SIZE, FRAME_SIZE_RESET);
+        reg_check(REG_IRQ_STATUS, '0);
+        set_irq_enable(2'b11);
+      end
+    join
+    wait_drained();
+    check_irq_status(2'b01);
+
+    // the same in a frame without BYPASS, and a write of BYPASS in the first cycle after
+    // the release, which takes effect from the next frame
+    configure(6);
+    fork
+      send_frame(6, 1);
+      begin
+        wait_pixel(6, 0, 1);
+        fabric_reset_assert(5);
+        set_ctrl(frame_ctrl(7));
+        if (fabric_release_pending)
+          fail("fabric reset not released");
+        reg_check(REG_CTRL, 32'h3);
+        set_irq_enable(2'b11);
+      end
+    join
+    wait_drained();
+    check_irq_status(2'b01);
+    configure(7);
+    send_frame(7, 1);
+    end_run(2'b01);
+  endtask
+
   task automatic run_test(string name);
     logic [31:0] seed;
     seed = 32'h9E37_79B9;
@@ -2085,6 +2334,8 @@
       "flags": run_flags();
       "registers": run_registers();
       "thresholds": run_thresholds();
+      "bypass": run_bypass();
+      "bypass_reset": run_bypass_reset();
       default: fail($sformatf("unknown test '%s'", name));
     endcase
   endtask
