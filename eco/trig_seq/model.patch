diff -ruN a/model/sde_model/top.py b/model/sde_model/top.py
--- a/model/sde_model/top.py	2026-12-26 11:58:03.822429127 +0000
+++ b/model/sde_model/top.py	2026-12-26 11:58:09.372646884 +0000
@@ -97,17 +97,13 @@
             self.deliver()
 
     def examine(self):
-        if not self.queue:
-            return
-        time, mask = self.queue[0]
-        if time == self.timebase:
-            self.queue.pop(0)
+        while self.queue and self.queue[0][0] < self.timebase:
+            self.late.append(self.queue.pop(0))
+            self.irq_sticky |= IRQ_SEQ_LATE
+        if self.queue and self.queue[0][0] == self.timebase:
+            time, mask = self.queue.pop(0)
             self.fired.append((time, mask))
             self.issue(time + SEQ_ISSUE_DELAY, mask)
-        elif time < self.timebase:
-            self.queue.pop(0)
-            self.late.append((time, mask))
-            self.irq_sticky |= IRQ_SEQ_LATE
 
     def issue(self, timebase, mask):
         """The issue register carries mask in the cycle with this timebase value. Each channel's
diff -ruN a/tests/model/test_top.py b/tests/model/test_top.py
--- a/tests/model/test_top.py	2026-12-26 11:58:13.927294455 +0000
+++ b/tests/model/test_top.py	2026-12-26 11:58:16.539691751 +0000
@@ -84,6 +84,37 @@
     assert top.read(SEQ_STATUS) == (OKAY, 0)
 
 
+def push_entries(top, entries):
+    for time, mask in entries:
+        top.write(SEQ_TIME_LO, time)
+        top.write(SEQ_TIME_HI, 0)
+        top.write(SEQ_PUSH, mask)
+
+
+def test_sequencer_removes_every_passed_entry_ahead_at_once():
+    # late pushes between a head and an entry 4 after it (cases 1 and 3)
+    for removed in range(7):
+        top = Top()
+        top.tick(100)
+        push_entries(top, [(1500, 0x01)] + [(0, 0x02)] * removed + [(1504, 0x80)])
+        top.tick(1420)
+        assert (1506, 0x80) in top.issues
+        assert top.read(SEQ_STATUS) == (OKAY, 0)
+    # close entries with no late push (case 2)
+    top = Top()
+    top.tick(100)
+    push_entries(top, [(400, 0x01), (401, 0x01), (402, 0x01), (403, 0x01), (407, 0x80)])
+    top.tick(320)
+    assert (409, 0x80) in top.issues
+    # entries that pass while a later head waits (case 4)
+    top = Top()
+    top.tick(100)
+    push_entries(top, [(400, 0x01), (403, 0x01)] + [(401, 0x02)] * 4 + [(407, 0x80)])
+    top.tick(320)
+    assert top.issues == [(402, 0x01), (405, 0x01), (409, 0x80)]
+    assert len(top.late) == 4
+
+
 def test_sequencer_overflow():
     top = Top()
     top.write(SEQ_TIME_LO, 1000)
