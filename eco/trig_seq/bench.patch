diff -ruN a/tb/sde_top_tb.sv b/tb/sde_top_tb.sv
--- a/tb/sde_top_tb.sv	2026-12-26 12:45:13.259668510 +0000
+++ b/tb/sde_top_tb.sv	2026-12-26 12:45:13.261265250 +0000
@@ -1772,6 +1772,180 @@
     ch_expect(1, R_TRIGGERS, triggers[1] + 1, "TRIGGERS after STOP");
   endtask
 
+  // SEQUENCER HEAD
+  // Every round ends with entry X for channel 7, which meets the on-time rule behind entries that
+  // fire, pass in the queue or are late on push. The first entry of a round is for channel 0. An
+  // entry in time on push that the rule does not cover may fire at its time or be removed, so its
+  // channel plays at T + 10 or not at all, or counts it as missed behind an earlier entry.
+  localparam longint HEAD_LATE = -1;            // pushed with time 0
+
+  int head_count;
+  longint head_offset [8];                      // entry time less the round's first, or HEAD_LATE
+  logic [7:0] head_mask [8];
+
+  function automatic void head_add(input longint offset, input logic [7:0] mask);
+    head_offset[head_count] = offset;
+    head_mask[head_count] = mask;
+    head_count++;
+  endfunction
+
+  task automatic head_round(input string what);
+    logic [31:0] data;
+    longint now;
+    longint low_cc;
+    longint high_cc;
+    longint base;
+    longint when [8];
+    longint push_end;
+    logic [7:0] touched;
+    logic [7:0] armed;
+    bit on_time;
+    bit late_push;
+    int role [CHANNELS];                        // 0 no entry in time, 1 must fire, 2 may fire
+    longint first_when [CHANNELS];
+    int extra [CHANNELS];                       // later entries in time, missed if they fire
+    int plays [CHANNELS];
+
+    // channels of entries in time armed, counters of every channel in a mask cleared
+    touched = '0;
+    armed = '0;
+    for (int i = 0; i < head_count; i++) begin
+      touched |= head_mask[i];
+      if (head_offset[i] != HEAD_LATE)
+        armed |= head_mask[i];
+    end
+    for (int c = 0; c < CHANNELS; c++) begin
+      role[c] = 0;
+      extra[c] = 0;
+      plays[c] = mon_plays[c];
+      if (touched[c]) begin
+        ch_write(c, R_TRIGGERS, 0);
+        ch_write(c, R_MISSED_TRIGGERS, 0);
+      end
+      if (armed[c])
+        arm(c);
+    end
+    wait_armed(armed, 50);
+
+    // pushes in list order
+    read_time(now, low_cc, high_cc);
+    base = now + 350 * head_count;
+    late_push = 0;
+    for (int i = 0; i < head_count; i++) begin
+      when[i] = (head_offset[i] == HEAD_LATE) ? 0 : base + head_offset[i];
+      seq_push(when[i], head_mask[i]);
+      push_end = seq_done_cc[0] - time_offset;
+      if (head_offset[i] == HEAD_LATE) begin
+        check(when[i] < seq_addr_cc[0] - time_offset, $sformatf("%s: entry %0d not late when its push starts", what, i));
+        late_push = 1;
+        continue;
+      end
+      on_time = when[i] > push_end;
+      for (int j = 0; j < i; j++)
+        if (when[i] < when[j] + 4)
+          on_time = 0;
+      check(on_time || (i > 0 && i < head_count - 1), $sformatf("%s: bench pushed entry %0d at %0d outside the on-time rule", what, i, when[i]));
+      for (int c = 0; c < CHANNELS; c++)
+        if (head_mask[i][c]) begin
+          if (role[c] != 0) begin
+            extra[c]++;
+          end else begin
+            role[c] = on_time ? 1 : 2;
+            first_when[c] = when[i];
+            expect_seq(when[i], 8'(1 << c));
+            mon_optional[c] = !on_time;
+          end
+        end
+    end
+    check(when[0] - push_end > 50, $sformatf("%s: pushes end %0d cycles before the first entry", what, when[0] - push_end));
+
+    // first bits at T + 10
+    wait_plays_done(armed, 350 * head_count + 500);
+    for (int c = 0; c < CHANNELS; c++)
+      if (role[c] == 1) begin
+        check(mon_plays[c] == plays[c] + 1, $sformatf("%s: channel %0d played %0d times, expected once", what, c, mon_plays[c] - plays[c]));
+        if (mon_plays[c] > plays[c])
+          check(mon_start[c] - time_offset == first_when[c] + SEQ_DELAY,
+                $sformatf("%s: channel %0d first bits at timebase %0d, expected T + 10 = %0d", what, c, mon_start[c] - time_offset, first_when[c] + SEQ_DELAY));
+      end
+
+    // queue, flags and counters
+    core_cycles(10);
+    reg_expect(A_SEQ_STATUS, 32'hF, 0, $sformatf("%s: SEQ_STATUS", what));
+    reg_read(A_IRQ_STATUS, data);
+    if (late_push)
+      check(data[0] == 1, $sformatf("%s: SEQ_LATE not set after a late push", what));
+    check(data[1] == 0, $sformatf("%s: SEQ_OVERFLOW set", what));
+    reg_write(A_IRQ_STATUS, 32'h3);
+    for (int c = 0; c < CHANNELS; c++)
+      if (touched[c]) begin
+        ch_expect(c, R_TRIGGERS, (role[c] == 1) ? 1 : mon_plays[c] - plays[c], $sformatf("%s TRIGGERS", what));
+        ch_read(c, R_MISSED_TRIGGERS, data);
+        check(data <= extra[c], $sformatf("%s: channel %0d MISSED_TRIGGERS %0d, at most %0d", what, c, data, extra[c]));
+      end
+  endtask
+
+  task automatic test_seq_head();
+    longint now;
+    longint low_cc;
+    longint high_cc;
+    longint when;
+    for (int c = 0; c < CHANNELS; c++) begin
+      queue_segments(c, 0, num_slots, 2);
+      single_list(c, 5, 2, 0);
+    end
+    wait_encoded(8'hFF, 200);
+    reg_expect(A_TRIG_DELAY, 32'hFFFF_FFFF, 0, "TRIG_DELAY");
+    reg_write(A_TRIG_MASK, 32'hFF);
+
+    // timebase relation from one entry on channel 0
+    arm(0);
+    wait_armed(8'h01, 50);
+    read_time(now, low_cc, high_cc);
+    when = now + 400;
+    seq_push(when, 8'h01);
+    expect_seq(when, 8'h01);
+    wait_plays_done(8'h01, 1000);
+    time_offset = mon_start[0] - when - SEQ_DELAY;
+    time_offset_known = 1;
+    check(time_offset >= core_release_at + 3 && time_offset <= core_release_at + 4,
+          $sformatf("timebase 0 at %0d edges after the core reset release, expected 3 or 4", time_offset - core_release_at));
+
+    // two late entries between H and X = T_H + 4
+    head_count = 0;
+    head_add(0, 8'h01);
+    head_add(HEAD_LATE, 8'h02);
+    head_add(HEAD_LATE, 8'h04);
+    head_add(4, 8'h80);
+    head_round("two late entries");
+
+    // entries one apart, X four after the last
+    head_count = 0;
+    for (int k = 0; k < 4; k++)
+      head_add(k, 8'h01);
+    head_add(7, 8'h80);
+    head_round("entries one apart");
+
+    // two to six late entries between H and X = T_H + 4
+    for (int late = 2; late <= 6; late++) begin
+      head_count = 0;
+      head_add(0, 8'h01);
+      for (int k = 0; k < late; k++)
+        head_add(HEAD_LATE, 8'(1 << (k + 1)));
+      head_add(4, 8'h80);
+      head_round($sformatf("%0d late entries", late));
+    end
+
+    // four entries at T + 1 pass while T + 3 waits
+    head_count = 0;
+    head_add(0, 8'h01);
+    head_add(3, 8'h02);
+    for (int k = 0; k < 4; k++)
+      head_add(1, 8'(1 << (k + 2)));
+    head_add(7, 8'h80);
+    head_round("entries passed behind the head");
+  endtask
+
   // REGISTERS
   task automatic test_registers();
     logic [31:0] data;
@@ -3715,6 +3889,7 @@
       "workload": test_workload();
       "arm_trigger": test_arm_trigger();
       "sequencer": test_sequencer();
+      "seq_head": test_seq_head();
       "registers": test_registers();
       "resets": test_resets();
       "reset_sweep": test_reset_sweep();
