diff -ruN a/rtl/sde_trigger_seq.sv b/rtl/sde_trigger_seq.sv
--- a/rtl/sde_trigger_seq.sv	2026-12-26 11:56:58.789685398 +0000
+++ b/rtl/sde_trigger_seq.sv	2026-12-26 12:00:33.100774972 +0000
@@ -13,22 +13,36 @@
   input  logic [7:0]  trig_mask,
   output logic [7:0]  issue,
   output logic [3:0]  depth,
-  output logic        late,          // head removed without firing
+  output logic        late,          // entries removed without firing
   output logic        overflow       // push into a full queue
 );
 
-  logic [63:0] entry_time [DEPTH];
-  logic [7:0]  entry_mask [DEPTH];
-  logic        trig_port;
-  logic [3:0]  compare_eq;
-  logic [3:0]  compare_passed;
-  logic        compare_valid;
-  logic        head_equal;
-  logic        head_passed;
-  logic        fire;
-  logic        pop;
-  logic        push_accept;
-  logic [3:0]  write_index;
+  // SLOTS
+  // An entry stays in its slot from its push until it fires or is removed. The queue is the run of
+  // held slots that starts at the head slot, in push order, wrapping from the last slot to slot 0.
+  logic [63:0]      entry_time [DEPTH];
+  logic [7:0]       entry_mask [DEPTH];
+  logic [DEPTH-1:0] held;            // the slot holds an entry
+  logic [DEPTH-1:0] from_head;       // slots at or after the head slot (the oldest entry's)
+  logic [DEPTH-1:0] head;            // one-hot: the head slot
+  logic [DEPTH-1:0] tail;            // one-hot: the slot that a push fills
+  logic             trig_port;
+  logic [4*DEPTH-1:0] compare_eq;    // slot s in bits 4s+3:4s
+  logic [4*DEPTH-1:0] compare_passed;
+  logic             compare_valid;   // no push filled a slot in the cycle before
+  logic [DEPTH-1:0] filled;          // one-hot: the tail slot of the cycle before
+  logic [DEPTH-1:0] valid;           // the slot's compare is of its entry
+  logic [DEPTH-1:0] slot_equal;      // the timebase was at the entry's time
+  logic [DEPTH-1:0] slot_passed;     // the timebase was past the entry's time
+  logic [DEPTH-1:0] blocking;        // held, and not known to have passed
+  logic [DEPTH-1:0] blocked;         // a blocking entry is ahead of the slot's entry
+  logic [DEPTH-1:0] removed;
+  logic [DEPTH-1:0] fired;
+  logic [DEPTH-1:0] gone;
+  logic [DEPTH-1:0] from_head_next;
+  logic [3:0]       gone_count;
+  logic [7:0]       fire_mask;
+  logic             push_accept;
 
   // TRIGGER PIN REGISTER
   always_ff @(posedge clk) begin
@@ -39,31 +53,79 @@
     end
   end
 
-  // HEAD COMPARE, STAGE 1
-  // The 64-bit compare is split into 16-bit segments registered here and combined
-  // in the next cycle, so a fire decision uses the timebase value of the cycle before.
+  // COMPARE, STAGE 1
+  // Every slot's time is compared with the timebase in 16-bit segments registered here and
+  // combined in the next cycle, so a decision uses the timebase value of the cycle before. A
+  // compare is valid from the second cycle after the entry's push until the entry leaves: in the
+  // cycle after a push, the slot that it filled has none.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       compare_valid <= 1'b0;
+      filled <= '0;
       compare_eq <= '0;
       compare_passed <= '0;
     end else begin
-      compare_valid <= (depth != 4'd0) && !pop && !flush;
-      for (int k = 0; k < 4; k++) begin
-        compare_eq[k] <= (time_now[16*k +: 16] == entry_time[0][16*k +: 16]);
-        compare_passed[k] <= (time_now[16*k +: 16] > entry_time[0][16*k +: 16]);
+      compare_valid <= !push_accept;
+      filled <= tail;
+      for (int s = 0; s < DEPTH; s++) begin
+        for (int k = 0; k < 4; k++) begin
+          compare_eq[4*s+k] <= (time_now[16*k +: 16] == entry_time[s][16*k +: 16]);
+          compare_passed[4*s+k] <= (time_now[16*k +: 16] > entry_time[s][16*k +: 16]);
+        end
       end
     end
   end
 
-  // HEAD DECISION, STAGE 2
-  assign head_equal = &compare_eq;
-  assign head_passed = compare_passed[3]
-                    || (compare_eq[3] && compare_passed[2])
-                    || (compare_eq[3] && compare_eq[2] && compare_passed[1])
-                    || (compare_eq[3] && compare_eq[2] && compare_eq[1] && compare_passed[0]);
-  assign fire = compare_valid && head_equal;
-  assign pop = compare_valid && (head_equal || head_passed);
+  // DECISION, STAGE 2
+  // Every entry whose time has passed, with only such entries ahead of it, is removed, and the
+  // first entry that has not passed fires if the timebase was at its time. An entry whose compare
+  // is not valid yet blocks the entries behind it; only the last pushed entry can be one.
+  always_comb begin
+    head[0] = from_head[0];
+    for (int s = 1; s < DEPTH; s++) begin
+      head[s] = from_head[s] && !from_head[s-1];
+    end
+    for (int s = 0; s < DEPTH; s++) begin
+      valid[s] = held[s] && (compare_valid || !filled[s]);
+      slot_equal[s] = valid[s] && (&compare_eq[4*s +: 4]);
+      slot_passed[s] = valid[s]
+                    && (compare_passed[4*s+3]
+                    || (compare_eq[4*s+3] && compare_passed[4*s+2])
+                    || (compare_eq[4*s+3] && compare_eq[4*s+2] && compare_passed[4*s+1])
+                    || (compare_eq[4*s+3] && compare_eq[4*s+2] && compare_eq[4*s+1] && compare_passed[4*s]));
+    end
+    blocking = held & ~slot_passed;
+    // A slot at or after the head slot is blocked by a blocking slot from the head slot up to it; a
+    // slot before the head slot, by any blocking slot from the head slot on or below it.
+    for (int s = 0; s < DEPTH; s++) begin
+      blocked[s] = 1'b0;
+      for (int i = 0; i < DEPTH; i++) begin
+        if (i < s) begin
+          blocked[s] = blocked[s] || (blocking[i] && (from_head[i] || !from_head[s]));
+        end else if (i > s) begin
+          blocked[s] = blocked[s] || (blocking[i] && from_head[i] && !from_head[s]);
+        end
+      end
+    end
+    removed = slot_passed & ~blocked;
+    fired = slot_equal & ~blocked;
+    gone = removed | fired;
+    gone_count = '0;
+    for (int s = 0; s < DEPTH; s++) begin
+      gone_count = gone_count + {3'd0, gone[s]};
+    end
+    fire_mask = '0;
+    for (int s = 0; s < DEPTH; s++) begin
+      fire_mask = fire_mask | (fired[s] ? entry_mask[s] : 8'd0);
+    end
+    // The slots that leave are a run from the head slot on, and the new head slot follows it. A run
+    // that reaches the last slot wraps to slot 0; one of all eight slots leaves the head slot as it is.
+    from_head_next = gone[DEPTH-1] ? ~(gone & ~from_head) : (from_head & ~gone);
+    // The tail slot follows the last held slot, and is the head slot in an empty queue.
+    for (int s = 0; s < DEPTH; s++) begin
+      tail[s] = (depth == 4'd0) ? head[s] : (held[(s + DEPTH - 1) % DEPTH] && !held[s]);
+    end
+  end
 
   // ISSUE REGISTER
   always_ff @(posedge clk) begin
@@ -71,37 +133,38 @@
       issue <= '0;
       late <= 1'b0;
     end else begin
-      issue <= (fire ? entry_mask[0] : 8'd0) | (trig_port ? trig_mask : 8'd0);
-      late <= compare_valid && head_passed;
+      issue <= fire_mask | (trig_port ? trig_mask : 8'd0);
+      late <= |removed;
     end
   end
 
   // QUEUE
   assign push_accept = push && (depth != 4'(DEPTH));
-  assign write_index = pop ? depth - 4'd1 : depth;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      held <= '0;
+      from_head <= '1;
       depth <= '0;
       overflow <= 1'b0;
     end else begin
       overflow <= push && !push_accept;
+      from_head <= from_head_next;
       if (flush) begin
+        held <= '0;
         depth <= '0;
       end else begin
-        depth <= depth + {3'd0, push_accept} - {3'd0, pop};
+        held <= (held & ~gone) | (push_accept ? tail : '0);
+        depth <= depth + {3'd0, push_accept} - gone_count;
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    for (int i = 0; i < DEPTH; i++) begin
-      if (push_accept && (write_index == 4'(i))) begin
-        entry_time[i] <= push_time;
-        entry_mask[i] <= push_mask;
-      end else if (pop && (i < DEPTH - 1)) begin
-        entry_time[i] <= entry_time[(i + 1) % DEPTH];
-        entry_mask[i] <= entry_mask[(i + 1) % DEPTH];
+    for (int s = 0; s < DEPTH; s++) begin
+      if (push_accept && tail[s]) begin
+        entry_time[s] <= push_time;
+        entry_mask[s] <= push_mask;
       end
     end
   end
