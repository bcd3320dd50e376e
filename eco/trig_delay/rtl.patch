diff -ruN a/rtl/sde_ahb_slave.sv b/rtl/sde_ahb_slave.sv
--- a/rtl/sde_ahb_slave.sv	2026-12-25 02:07:04.955125014 +0000
+++ b/rtl/sde_ahb_slave.sv	2026-12-25 02:07:12.392757468 +0000
@@ -54,7 +54,7 @@
     if (word_addr[13:4] == '0) begin
       case (word_addr[3:0])
         4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6,
-        4'h8, 4'h9, 4'ha, 4'hb, 4'hc: global_mapped = 1'b1;
+        4'h8, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd: global_mapped = 1'b1;
         default: global_mapped = 1'b0;
       endcase
     end
diff -ruN a/rtl/sde_reg_core.sv b/rtl/sde_reg_core.sv
--- a/rtl/sde_reg_core.sv	2026-12-25 02:07:04.955901531 +0000
+++ b/rtl/sde_reg_core.sv	2026-12-25 02:07:12.392502644 +0000
@@ -23,6 +23,7 @@
   output logic [7:0]  seq_mask,
   output logic        seq_flush,
   output logic [7:0]  trig_mask,
+  output logic [23:0] trig_delay,    // channel c in bits 3c+2:3c
   input  logic [3:0]  seq_depth,
   input  logic        seq_late,
   input  logic        seq_overflow,
@@ -46,6 +47,7 @@
   localparam logic [3:0] SEQ_PUSH    = 4'ha;
   localparam logic [3:0] SEQ_STATUS  = 4'hb;
   localparam logic [3:0] SEQ_FLUSH   = 4'hc;
+  localparam logic [3:0] TRIG_DELAY  = 4'hd;
   localparam logic [7:0] CH_FLAGS    = 8'h02;
 
   logic        active;               // access taken from the crossing
@@ -70,6 +72,8 @@
   logic [15:0] irq_enable;
   logic        return_ack;
   logic [31:0] return_data;
+  logic [23:0] delay_written;
+  logic [31:0] delay_read;
 
   // ACCESS DECODE
   assign is_global = !(c_addr[11] || c_addr[10]);
@@ -158,6 +162,15 @@
     return value;
   endfunction
 
+  // TRIGGER DELAY FIELDS
+  // A written 7 is stored as 6, so an entry's first bits stay within 16 cycles of its time.
+  always_comb begin
+    for (int c = 0; c < 8; c++) begin
+      delay_written[3*c +: 3] = (c_wdata[4*c +: 3] == 3'd7) ? 3'd6 : c_wdata[4*c +: 3];
+      delay_read[4*c +: 4] = {1'b0, trig_delay[3*c +: 3]};
+    end
+  end
+
   // GLOBAL REGISTERS
   assign irq_status = {flags_mirror, 6'd0, overflow_flag, late_flag};
   assign irq_enable = {enable_channels, 6'd0, enable_sequencer};
@@ -169,6 +182,7 @@
       enable_channels <= '0;
       enable_sequencer <= '0;
       trig_mask <= 8'hff;
+      trig_delay <= '0;
       seq_time <= '0;
       seq_mask <= '0;
       seq_push <= 1'b0;
@@ -192,6 +206,9 @@
       if (global_write && (index == TRIG_MASK)) begin
         trig_mask <= c_wdata[7:0];
       end
+      if (global_write && (index == TRIG_DELAY)) begin
+        trig_delay <= delay_written;
+      end
       if (global_write && (index == SEQ_TIME_LO)) begin
         seq_time[31:0] <= c_wdata;
       end
@@ -220,6 +237,7 @@
       SEQ_TIME_LO: read_value = seq_time[31:0];
       SEQ_TIME_HI: read_value = seq_time[63:32];
       SEQ_STATUS:  read_value = {28'd0, seq_depth};
+      TRIG_DELAY:  read_value = delay_read;
       default:     read_value = '0;
     endcase
   end
diff -ruN a/rtl/sde_top.sv b/rtl/sde_top.sv
--- a/rtl/sde_top.sv	2026-12-25 02:07:04.956360692 +0000
+++ b/rtl/sde_top.sv	2026-12-25 02:07:12.393046312 +0000
@@ -71,6 +71,8 @@
   logic        seq_late;
   logic        seq_overflow;
   logic [7:0]  trig_issue;
+  logic [23:0] trig_delay;
+  logic [7:0]  trig_delayed;
 
   logic [7:0]  cfg_req;
   logic        cfg_write;
@@ -170,6 +172,7 @@
     .seq_mask      (seq_mask),
     .seq_flush     (seq_flush),
     .trig_mask     (trig_mask),
+    .trig_delay    (trig_delay),
     .seq_depth     (seq_depth),
     .seq_late      (seq_late),
     .seq_overflow  (seq_overflow),
@@ -206,6 +209,14 @@
     .overflow  (seq_overflow)
   );
 
+  sde_trigger_delay u_trig_delay (
+    .clk   (clk_core),
+    .rst_n (rst_core_sync_n),
+    .issue (trig_issue),
+    .delay (trig_delay),
+    .trig  (trig_delayed)
+  );
+
   // CHANNEL LANES
   // Every channel gets the same number of stations on each bus, so the trigger to
   // bitstream latency is equal on all eight.
@@ -243,7 +254,7 @@
     sde_station #(.WIDTH(1)) u_trig_station_a (
       .clk   (clk_core),
       .rst_n (rst_core_sync_n),
-      .d     (trig_issue[c]),
+      .d     (trig_delayed[c]),
       .q     (trig_stage)
     );
 
diff -ruN a/rtl/sde_trigger_delay.sv b/rtl/sde_trigger_delay.sv
--- a/rtl/sde_trigger_delay.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sde_trigger_delay.sv	2026-12-25 02:07:07.551159254 +0000
@@ -0,0 +1,34 @@
+// Per-channel trigger delay lines between the trigger sequencer and the trigger stations.
+module sde_trigger_delay (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic [7:0]  issue,
+  input  logic [23:0] delay,         // channel c in bits 3c+2:3c, 0 to 6
+  output logic [7:0]  trig
+);
+
+  for (genvar c = 0; c < 8; c++) begin : g_line
+    logic [2:0] channel_delay;
+    logic [5:0] slot;                // slot 0 leaves next
+
+    assign channel_delay = delay[3*c +: 3];
+
+    // DELAY LINE
+    // A trigger enters slot d - 1 and each slot ORs in its upstream neighbour, so a lowered
+    // delay merges triggers that meet and never drops one already in the line.
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        slot <= '0;
+      end else begin
+        for (int k = 0; k < 5; k++) begin
+          slot[k] <= slot[k + 1] || (issue[c] && (channel_delay == 3'(k + 1)));
+        end
+        slot[5] <= issue[c] && (channel_delay == 3'd6);
+      end
+    end
+
+    // OUTPUT
+    assign trig[c] = slot[0] || (issue[c] && (channel_delay == 3'd0));
+  end
+
+endmodule
