diff -ruN a/rtl/sde_bank_xbar.sv b/rtl/sde_bank_xbar.sv
--- a/rtl/sde_bank_xbar.sv	2026-12-25 22:12:05.940271547 +0000
+++ b/rtl/sde_bank_xbar.sv	2026-12-26 01:18:13.304026718 +0000
@@ -4,6 +4,7 @@
 ) (
   input  logic                         clk_core,
   input  logic                         rst_n,
+  input  logic                         test_mode,
 
   // ENGINE WRITE REQUESTS
   input  logic [NUM_ENGINES-1:0]       wr_valid,
@@ -66,15 +67,34 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
-    for (int e = 0; e < NUM_ENGINES; e++) begin
+  // Each engine's request register is clocked only in the cycle that takes a request.
+  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_req
+    logic                 clk_req;
+    logic [NUM_BANKS-1:0] bank_q;
+    logic [7:0]           row_q;
+    logic [63:0]          data_q;
+    logic                 seg_last_q;
+
+    sde_clock_gate u_req_gate (
+      .clk       (clk_core),
+      .enable    (wr_valid[e] && !req_valid_q[e]),
+      .test_mode (test_mode),
+      .gated_clk (clk_req)
+    );
+
+    always_ff @(posedge clk_req) begin
       if (wr_valid[e] && !req_valid_q[e]) begin
-        req_bank_q[e]     <= NUM_BANKS'(1) << wr_addr[e][2:0];
-        req_row_q[e]      <= wr_addr[e][10:3];
-        req_data_q[e]     <= wr_data[e];
-        req_seg_last_q[e] <= wr_seg_last[e];
+        bank_q     <= NUM_BANKS'(1) << wr_addr[e][2:0];
+        row_q      <= wr_addr[e][10:3];
+        data_q     <= wr_data[e];
+        seg_last_q <= wr_seg_last[e];
       end
     end
+
+    assign req_bank_q[e]     = bank_q;
+    assign req_row_q[e]      = row_q;
+    assign req_data_q[e]     = data_q;
+    assign req_seg_last_q[e] = seg_last_q;
   end
 
   // READ BANK SELECT
@@ -176,18 +196,35 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
-    for (int b = 0; b < NUM_BANKS; b++) begin
+  // Each bank's input register is clocked only in the cycles that access the bank.
+  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_in
+    logic        clk_bank;
+    logic [7:0]  addr_q;
+    logic [63:0] wdata_q;
+    logic        seg_last_q;
+
+    sde_clock_gate u_bank_gate (
+      .clk       (clk_core),
+      .enable    (read_sel[b] || write_take[b]),
+      .test_mode (test_mode),
+      .gated_clk (clk_bank)
+    );
+
+    always_ff @(posedge clk_bank) begin
       if (read_sel[b]) begin
-        bank_addr[b] <= rd_addr[10:3];
+        addr_q <= rd_addr[10:3];
       end else if (write_take[b]) begin
-        bank_addr[b] <= select_row[b];
+        addr_q <= select_row[b];
       end
       if (write_take[b]) begin
-        bank_wdata[b]      <= select_data[b];
-        bank_seg_last_q[b] <= select_seg_last[b];
+        wdata_q    <= select_data[b];
+        seg_last_q <= select_seg_last[b];
       end
     end
+
+    assign bank_addr[b]       = addr_q;
+    assign bank_wdata[b]      = wdata_q;
+    assign bank_seg_last_q[b] = seg_last_q;
   end
 
   assign word_written    = bank_ce & bank_we;
@@ -216,7 +253,16 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
+  logic clk_read;
+
+  sde_clock_gate u_read_gate (
+    .clk       (clk_core),
+    .enable    (read_done_q != '0),
+    .test_mode (test_mode),
+    .gated_clk (clk_read)
+  );
+
+  always_ff @(posedge clk_read) begin
     if (read_done_q != '0) begin
       rd_data <= read_merge;
     end
diff -ruN a/rtl/sde_channel.sv b/rtl/sde_channel.sv
--- a/rtl/sde_channel.sv	2026-12-25 22:12:05.940319899 +0000
+++ b/rtl/sde_channel.sv	2026-12-25 22:17:48.167709541 +0000
@@ -172,6 +172,7 @@
   ) u_xbar (
     .clk_core        (clk_core),
     .rst_n           (rst_xbar_q),
+    .test_mode       (test_mode),
     .wr_valid        (wr_valid),
     .wr_addr         (wr_addr),
     .wr_data         (wr_data),
@@ -236,6 +237,7 @@
   sde_replay u_replay (
     .clk_core    (clk_core),
     .rst_n       (rst_replay_q),
+    .test_mode   (test_mode),
     .trig        (trig_q),
     .arm         (arm),
     .stop        (stop),
@@ -277,6 +279,7 @@
   ) u_regs (
     .clk_core        (clk_core),
     .rst_n           (rst_port_q),
+    .test_mode       (test_mode),
     .cfg_req         (cfg_req_q),
     .cfg_write       (cfg_write_q),
     .cfg_addr        (cfg_addr_q),
diff -ruN a/rtl/sde_channel_regs.sv b/rtl/sde_channel_regs.sv
--- a/rtl/sde_channel_regs.sv	2026-12-25 22:12:05.940384948 +0000
+++ b/rtl/sde_channel_regs.sv	2026-12-26 01:18:13.307213557 +0000
@@ -4,6 +4,7 @@
 ) (
   input  logic                   clk_core,
   input  logic                   rst_n,
+  input  logic                   test_mode,
 
   // REGISTER BUS
   input  logic                   cfg_req,
@@ -131,10 +132,37 @@
   logic [31:0] missed_triggers_q;
   logic [31:0] overloads_q;
 
-  always_ff @(posedge clk_core) begin
+  // Counters are clocked only in reset, on a register write or with an event to count.
+  logic clk_words;
+  logic clk_events;
+
+  sde_clock_gate u_words_gate (
+    .clk       (clk_core),
+    .enable    (!rst_n || cfg_wr || word_count_q != '0),
+    .test_mode (test_mode),
+    .gated_clk (clk_words)
+  );
+
+  sde_clock_gate u_events_gate (
+    .clk       (clk_core),
+    .enable    (!rst_n || cfg_wr || segment_count_q != '0 || framing_error_q || dropped_beat_q ||
+                trig_hit_q || trig_missed_q || overload_count_q != '0),
+    .test_mode (test_mode),
+    .gated_clk (clk_events)
+  );
+
+  always_ff @(posedge clk_words) begin
+    if (!rst_n) begin
+      words_written_q <= '0;
+    end else begin
+      words_written_q <= ((cfg_wr && cfg_addr == ADDR_WORDS_WRITTEN) ? '0 : words_written_q)
+                         + {28'd0, word_count_q};
+    end
+  end
+
+  always_ff @(posedge clk_events) begin
     if (!rst_n) begin
       segments_q        <= '0;
-      words_written_q   <= '0;
       framing_errors_q  <= '0;
       dropped_beats_q   <= '0;
       triggers_q        <= '0;
@@ -143,8 +171,6 @@
     end else begin
       segments_q        <= ((cfg_wr && cfg_addr == ADDR_SEGMENTS) ? '0 : segments_q)
                            + {28'd0, segment_count_q};
-      words_written_q   <= ((cfg_wr && cfg_addr == ADDR_WORDS_WRITTEN) ? '0 : words_written_q)
-                           + {28'd0, word_count_q};
       framing_errors_q  <= ((cfg_wr && cfg_addr == ADDR_FRAMING_ERRORS) ? '0 : framing_errors_q)
                            + {31'd0, framing_error_q};
       dropped_beats_q   <= ((cfg_wr && cfg_addr == ADDR_DROPPED_BEATS) ? '0 : dropped_beats_q)
@@ -216,7 +242,16 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
+  logic clk_access;
+
+  sde_clock_gate u_access_gate (
+    .clk       (clk_core),
+    .enable    (pl_access),
+    .test_mode (test_mode),
+    .gated_clk (clk_access)
+  );
+
+  always_ff @(posedge clk_access) begin
     if (pl_access) begin
       acc_write <= cfg_write;
       acc_wdata <= cfg_wdata[27:0];
@@ -246,13 +281,30 @@
 
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
-      cfg_ack   <= 1'b0;
+      cfg_ack <= 1'b0;
+    end else if (pl_busy_q) begin
+      cfg_ack <= acc_ack;
+    end else begin
+      cfg_ack <= cfg_req & ~pl_access;
+    end
+  end
+
+  // Read data is clocked in reset, during an access and until it returns to zero.
+  logic clk_read;
+
+  sde_clock_gate u_read_gate (
+    .clk       (clk_core),
+    .enable    (!rst_n || cfg_req || pl_busy_q || cfg_rdata != '0),
+    .test_mode (test_mode),
+    .gated_clk (clk_read)
+  );
+
+  always_ff @(posedge clk_read) begin
+    if (!rst_n) begin
       cfg_rdata <= '0;
     end else if (pl_busy_q) begin
-      cfg_ack   <= acc_ack;
       cfg_rdata <= (acc_ack && !acc_write) ? {4'd0, acc_rdata} : '0;
     end else begin
-      cfg_ack   <= cfg_req & ~pl_access;
       cfg_rdata <= (cfg_rd && !pl_access) ? read_value : '0;
     end
   end
diff -ruN a/rtl/sde_engine.sv b/rtl/sde_engine.sv
--- a/rtl/sde_engine.sv	2026-12-25 22:12:05.940493633 +0000
+++ b/rtl/sde_engine.sv	2026-12-26 01:18:13.308092061 +0000
@@ -263,6 +263,19 @@
     end else if (pop || !queue_valid[0]) begin
       head <= incoming;
     end
+  end
+
+  // The second entry is clocked only when a word completes, which keeps the engine gate open.
+  logic clk_tail;
+
+  sde_clock_gate u_tail_gate (
+    .clk       (clk_core),
+    .enable    (done_valid),
+    .test_mode (test_mode),
+    .gated_clk (clk_tail)
+  );
+
+  always_ff @(posedge clk_tail) begin
     if (done_valid) begin
       tail <= incoming;
     end
diff -ruN a/rtl/sde_replay.sv b/rtl/sde_replay.sv
--- a/rtl/sde_replay.sv	2026-12-25 22:12:05.940691501 +0000
+++ b/rtl/sde_replay.sv	2026-12-26 01:18:13.306465274 +0000
@@ -2,6 +2,7 @@
 module sde_replay (
   input  logic        clk_core,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   // CONTROL
   input  logic        trig,
@@ -99,7 +100,16 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
+  logic clk_next;
+
+  sde_clock_gate u_next_gate (
+    .clk       (clk_core),
+    .enable    (entry_read_q2),
+    .test_mode (test_mode),
+    .gated_clk (clk_next)
+  );
+
+  always_ff @(posedge clk_next) begin
     if (entry_read_q2) begin
       nxt_start_q  <= pl_rdata[10:0];
       nxt_length_q <= pl_rdata[21:11];
@@ -148,7 +158,17 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
+  // The pass registers and the read address are clocked only when an entry loads or a word issues.
+  logic clk_pass;
+
+  sde_clock_gate u_pass_gate (
+    .clk       (clk_core),
+    .enable    (cur_load || issue),
+    .test_mode (test_mode),
+    .gated_clk (clk_pass)
+  );
+
+  always_ff @(posedge clk_pass) begin
     if (cur_load) begin
       cur_addr_q   <= nxt_start_q;
       cur_start_q  <= nxt_start_q;
@@ -180,11 +200,14 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
+  always_ff @(posedge clk_pass) begin
     if (issue) begin
       rd_addr   <= cur_addr_q;
       rd_last_q <= entry_end & nxt_end_q;
     end
+  end
+
+  always_ff @(posedge clk_core) begin
     return_last_q <= {return_last_q[READ_LATENCY-2:0], rd_last_q};
   end
 
@@ -219,11 +242,28 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
-    if (push) begin
-      queue_data_q[queue_wr_ptr_q] <= rd_data;
-      queue_last_q[queue_wr_ptr_q] <= return_last_q[READ_LATENCY-1];
+  // Each queue place is clocked only in the cycle that pushes into it.
+  for (genvar i = 0; i < 4; i++) begin : g_queue
+    logic        clk_place;
+    logic [63:0] data_q;
+    logic        last_q;
+
+    sde_clock_gate u_place_gate (
+      .clk       (clk_core),
+      .enable    (push && queue_wr_ptr_q == 2'(i)),
+      .test_mode (test_mode),
+      .gated_clk (clk_place)
+    );
+
+    always_ff @(posedge clk_place) begin
+      if (push && queue_wr_ptr_q == 2'(i)) begin
+        data_q <= rd_data;
+        last_q <= return_last_q[READ_LATENCY-1];
+      end
     end
+
+    assign queue_data_q[i] = data_q;
+    assign queue_last_q[i] = last_q;
   end
 
   // GEARBOX
@@ -328,13 +368,33 @@
     end
   end
 
-  always_ff @(posedge clk_core) begin
+  logic clk_port;
+  logic clk_return;
+
+  sde_clock_gate u_port_gate (
+    .clk       (clk_core),
+    .enable    (fetch_go || acc_go),
+    .test_mode (test_mode),
+    .gated_clk (clk_port)
+  );
+
+  sde_clock_gate u_return_gate (
+    .clk       (clk_core),
+    .enable    (acc_stage_q2),
+    .test_mode (test_mode),
+    .gated_clk (clk_return)
+  );
+
+  always_ff @(posedge clk_port) begin
     if (fetch_go) begin
       pl_addr <= fetch_index_q[5:0];
     end else if (acc_go) begin
       pl_addr  <= acc_index;
       pl_wdata <= acc_wdata;
     end
+  end
+
+  always_ff @(posedge clk_return) begin
     if (acc_stage_q2) begin
       acc_rdata <= pl_rdata;
     end
diff -ruN a/rtl/sde_scheduler.sv b/rtl/sde_scheduler.sv
--- a/rtl/sde_scheduler.sv	2026-12-25 22:12:05.940821709 +0000
+++ b/rtl/sde_scheduler.sv	2026-12-26 01:18:13.310238303 +0000
@@ -78,6 +78,8 @@
     logic         load;
     logic         still_active;
     logic         clk_beat;
+    logic         clk_sample;
+    logic         clk_word;
 
     assign slot_issue[s] = pending && (phase == SUB_SLOT);
     assign slot_word_end[s] = (beat_in_word == 2'd3) && (sample_index == 3'd7);
@@ -98,16 +100,8 @@
         pending <= 1'b0;
       end else begin
         if (slot_issue[s]) begin
-          sample_index <= sample_index + 3'd1;
-          held         <= slot_sample[s];
-          first        <= 1'b0;
           if (sample_index == 3'd7) begin
-            pending      <= 1'b0;
-            beat_in_word <= beat_in_word + 2'd1;
-          end
-          if (slot_word_end[s]) begin
-            word_addr  <= word_addr + 11'd1;
-            words_left <= words_left - 11'd1;
+            pending <= 1'b0;
           end
           if (slot_seg_end[s]) begin
             active <= 1'b0;
@@ -116,16 +110,60 @@
 
         // descriptor restarts the slot from rest
         if (load && smp_sos) begin
-          active       <= (smp_data[21:11] != 11'd0);
-          pending      <= 1'b0;
-          first        <= 1'b1;
-          held         <= '0;
+          active  <= (smp_data[21:11] != 11'd0);
+          pending <= 1'b0;
+        end else if (load && still_active) begin
+          pending <= 1'b1;
+        end
+      end
+    end
+
+    // Out of reset, the sample registers are clocked only when the slot issues or loads, and the
+    // word registers only at a word's last sample or a descriptor. Each keeps its load conditions,
+    // so that test mode, which opens every gate, leaves them as they were.
+    sde_clock_gate u_sample_gate (
+      .clk       (clk_core),
+      .enable    (rst_n && (slot_issue[s] || load)),
+      .test_mode (test_mode),
+      .gated_clk (clk_sample)
+    );
+
+    sde_clock_gate u_word_gate (
+      .clk       (clk_core),
+      .enable    (rst_n && ((slot_issue[s] && sample_index == 3'd7) || (load && smp_sos))),
+      .test_mode (test_mode),
+      .gated_clk (clk_word)
+    );
+
+    always_ff @(posedge clk_sample) begin
+      if (rst_n) begin
+        if (slot_issue[s]) begin
+          sample_index <= sample_index + 3'd1;
+          held         <= slot_sample[s];
+          first        <= 1'b0;
+        end
+        if (load && smp_sos) begin
+          first <= 1'b1;
+          held  <= '0;
+        end else if (load && still_active) begin
+          sample_index <= 3'd0;
+        end
+      end
+    end
+
+    always_ff @(posedge clk_word) begin
+      if (rst_n) begin
+        if (slot_issue[s] && sample_index == 3'd7) begin
+          beat_in_word <= beat_in_word + 2'd1;
+        end
+        if (slot_issue[s] && slot_word_end[s]) begin
+          word_addr  <= word_addr + 11'd1;
+          words_left <= words_left - 11'd1;
+        end
+        if (load && smp_sos) begin
           beat_in_word <= 2'd0;
           word_addr    <= smp_data[10:0];
           words_left   <= smp_data[21:11];
-        end else if (load && still_active) begin
-          pending      <= 1'b1;
-          sample_index <= 3'd0;
         end
       end
     end
