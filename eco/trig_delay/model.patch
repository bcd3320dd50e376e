diff -ruN a/model/sde_model/top.py b/model/sde_model/top.py
--- a/model/sde_model/top.py	2026-12-25 02:07:04.956744021 +0000
+++ b/model/sde_model/top.py	2026-12-25 02:08:16.631883266 +0000
@@ -19,6 +19,7 @@
 SEQ_PUSH = 0x0028
 SEQ_STATUS = 0x002C
 SEQ_FLUSH = 0x0030
+TRIG_DELAY = 0x0034
 CHANNEL_BASE = 0x1000
 CHANNEL_STRIDE = 0x400
 
@@ -34,12 +35,18 @@
 SEQ_FIRST_BIT_DELAY = 10        # first bits at the top's bs_data at timebase T + 10
 TRIGGER_LATENCY = 9             # edges from sampling trig_in high to the first bits
 ENTRY_SPACING = 4               # entries this far apart in time all fire on time
+ISSUE_FIRST_BIT_DELAY = SEQ_FIRST_BIT_DELAY - SEQ_ISSUE_DELAY   # from the issue register
+
+# TRIGGER DELAY FIELDS
+DELAY_FIELD_WIDTH = 4
+DELAY_FIELD_MASK = 0x7
+DELAY_MAX = 6
 
 
 def decode(address):
     """Map a byte address to ("top", address), ("channel", c, register) or None for ERROR."""
     if address in (ID, CORE_STATUS, IRQ_STATUS, IRQ_ENABLE, TIME_LO, TIME_HI, TRIG_MASK,
-                   SEQ_TIME_LO, SEQ_TIME_HI, SEQ_PUSH, SEQ_STATUS, SEQ_FLUSH):
+                   SEQ_TIME_LO, SEQ_TIME_HI, SEQ_PUSH, SEQ_STATUS, SEQ_FLUSH, TRIG_DELAY):
         return ("top", address)
     if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
         offset = address - CHANNEL_BASE
@@ -65,11 +72,14 @@
         self.irq_sticky = 0
         self.irq_enable = 0
         self.trig_mask = 0xFF
+        self.trig_delay = [0] * CHANNELS
         self.seq_time = 0
         self.queue = []
         self.issues = []
         self.late = []
         self.fired = []
+        self.in_flight = {}
+        self.starts = []
 
     def fabric_reset(self):
         """The AHB bus reset, released on a clk_fabric edge together with the master's. Registers
@@ -79,10 +89,12 @@
     # TIMEBASE AND SEQUENCER
 
     def tick(self, cycles=1):
-        """Advance the timebase, examining the queue head at every value."""
+        """Advance the timebase, examining the queue head at every value and delivering the
+        triggers due at every value reached."""
         for _ in range(cycles):
             self.examine()
             self.timebase = (self.timebase + 1) & ((1 << 64) - 1)
+            self.deliver()
 
     def examine(self):
         if not self.queue:
@@ -98,10 +110,25 @@
             self.irq_sticky |= IRQ_SEQ_LATE
 
     def issue(self, timebase, mask):
-        """The issue register carries mask in the cycle with this timebase value."""
+        """The issue register carries mask in the cycle with this timebase value. Each channel's
+        trigger takes the delay held now and is keyed by the timebase of its first bits, so two
+        triggers that reach a channel in one cycle become one."""
         self.issues.append((timebase, mask))
         for index in range(CHANNELS):
             if mask >> index & 1:
+                first_bits = timebase + ISSUE_FIRST_BIT_DELAY + self.trig_delay[index]
+                first_bits &= (1 << 64) - 1
+                self.in_flight[first_bits] = self.in_flight.get(first_bits, 0) | 1 << index
+
+    def deliver(self):
+        """Hand the triggers whose first bits leave the bs_data pins at this timebase to the
+        channels."""
+        mask = self.in_flight.pop(self.timebase, 0)
+        if not mask:
+            return
+        self.starts.append((self.timebase, mask))
+        for index in range(CHANNELS):
+            if mask >> index & 1:
                 self.channels[index].trigger()
 
     def trig_in(self):
@@ -157,6 +184,9 @@
             return OKAY, self.seq_time >> 32
         if address == SEQ_STATUS:
             return OKAY, len(self.queue)
+        if address == TRIG_DELAY:
+            return OKAY, sum(delay << (DELAY_FIELD_WIDTH * index)
+                             for index, delay in enumerate(self.trig_delay))
         return OKAY, 0
 
     def write(self, address, data, size=WORD_SIZE):
@@ -181,6 +211,9 @@
             self.push(self.seq_time, data)
         elif address == SEQ_FLUSH:
             self.queue = []
+        elif address == TRIG_DELAY:
+            fields = [data >> (DELAY_FIELD_WIDTH * index) for index in range(CHANNELS)]
+            self.trig_delay = [min(field & DELAY_FIELD_MASK, DELAY_MAX) for field in fields]
         return OKAY
 
     def target(self, address, size):
diff -ruN a/tests/model/test_top.py b/tests/model/test_top.py
--- a/tests/model/test_top.py	2026-12-25 02:07:04.966022724 +0000
+++ b/tests/model/test_top.py	2026-12-25 02:08:08.311860232 +0000
@@ -1,6 +1,7 @@
 from sde_model.top import (
     Top, decode, ERROR, OKAY, ID, CORE_STATUS, IRQ_STATUS, IRQ_ENABLE, TIME_LO, TIME_HI,
-    TRIG_MASK, SEQ_TIME_LO, SEQ_TIME_HI, SEQ_PUSH, SEQ_STATUS, SEQ_FLUSH,
+    TRIG_MASK, SEQ_TIME_LO, SEQ_TIME_HI, SEQ_PUSH, SEQ_STATUS, SEQ_FLUSH, TRIG_DELAY,
+    TRIGGER_LATENCY, SEQ_FIRST_BIT_DELAY,
 )
 from sde_model.channel import playlist_entry
 
@@ -13,7 +14,8 @@
     assert decode(0x2FFC) == ("channel", 7, 0xFF)
     assert decode(0x3000) is None
     assert decode(0x001C) is None
-    assert decode(0x0034) is None
+    assert decode(0x0034) == ("top", TRIG_DELAY)
+    assert decode(0x0038) is None
 
 
 def test_error_responses():
@@ -58,6 +60,7 @@
         channel.arm()
     top.write(TRIG_MASK, 0x05)
     top.trig_in()
+    top.tick(TRIGGER_LATENCY)
     assert [channel.counters["TRIGGERS"] for channel in top.channels] == [1, 0, 1, 0, 0, 0, 0, 0]
     assert [channel.counters["MISSED_TRIGGERS"] for channel in top.channels] == [0] * 8
 
@@ -110,3 +113,163 @@
     assert top.read(TRIG_MASK) == (OKAY, 0x0F)
     assert top.write(TRIG_MASK, 0x3C) == OKAY
     assert top.read(TRIG_MASK) == (OKAY, 0x3C)
+
+
+# TRIGGER DELAY
+
+def armed_top():
+    top = Top()
+    for channel in top.channels:
+        channel.memory[0] = 0
+        channel.load_playlist([playlist_entry(0, 1)])
+        channel.arm()
+    return top
+
+
+def first_bits(top):
+    """Timebase of every channel's first bits, in the order they start."""
+    return [(time, index) for time, mask in top.starts for index in range(8) if mask >> index & 1]
+
+
+def push_entry(top, time, mask):
+    top.write(SEQ_TIME_LO, time)
+    top.write(SEQ_TIME_HI, 0)
+    top.write(SEQ_PUSH, mask)
+
+
+def test_trig_delay_register():
+    top = Top()
+    assert top.read(TRIG_DELAY) == (OKAY, 0)
+    assert top.write(TRIG_DELAY, 0x76543210) == OKAY
+    assert top.read(TRIG_DELAY) == (OKAY, 0x66543210)
+    assert top.trig_delay == [0, 1, 2, 3, 4, 5, 6, 6]
+    top.write(TRIG_DELAY, 0xFFFFFFFF)
+    assert top.read(TRIG_DELAY) == (OKAY, 0x66666666)
+    top.write(TRIG_DELAY, 0x88888888)
+    assert top.read(TRIG_DELAY) == (OKAY, 0)
+    top.write(TRIG_DELAY, 0x0000_0A0B)
+    assert top.read(TRIG_DELAY) == (OKAY, 0x0000_0203)
+    top.fabric_reset()
+    assert top.read(TRIG_DELAY) == (OKAY, 0x0000_0203)
+    top.core_in_reset = True
+    assert top.read(TRIG_DELAY) == (ERROR, 0)
+    assert top.write(TRIG_DELAY, 0x11111111) == ERROR
+    top.core_in_reset = False
+    top.core_reset()
+    assert top.read(TRIG_DELAY) == (OKAY, 0)
+
+
+def test_trig_in_latency_with_delay():
+    top = armed_top()
+    top.tick(50)
+    top.write(TRIG_DELAY, 0x76543210)
+    top.trig_in()
+    top.tick(20)
+    delays = [0, 1, 2, 3, 4, 5, 6, 6]
+    expected = [(50 + TRIGGER_LATENCY + delay, index) for index, delay in enumerate(delays)]
+    assert sorted(first_bits(top)) == sorted(expected)
+    assert max(time for time, _ in first_bits(top)) == 50 + 15
+    assert [channel.counters["TRIGGERS"] for channel in top.channels] == [1] * 8
+
+
+def test_entry_latency_with_delay():
+    top = armed_top()
+    top.tick(100)
+    top.write(TRIG_DELAY, 0x01234566)
+    push_entry(top, 120, 0xFF)
+    top.tick(40)
+    delays = [6, 6, 5, 4, 3, 2, 1, 0]
+    assert top.issues == [(122, 0xFF)]
+    expected = [(120 + SEQ_FIRST_BIT_DELAY + delay, index) for index, delay in enumerate(delays)]
+    assert sorted(first_bits(top)) == sorted(expected)
+    assert max(time for time, _ in first_bits(top)) == 120 + 16
+
+
+def test_equal_delays_keep_channels_aligned():
+    top = armed_top()
+    top.write(TRIG_DELAY, 0x33333333)
+    top.trig_in()
+    top.tick(20)
+    assert top.starts == [(TRIGGER_LATENCY + 3, 0xFF)]
+
+
+def test_trig_in_and_entry_give_one_trigger():
+    top = armed_top()
+    top.tick(100)
+    top.write(TRIG_DELAY, 0x00000022)
+    push_entry(top, 120, 0x03)
+    top.tick(21)
+    top.trig_in()
+    top.tick(20)
+    assert top.issues == [(122, 0x03), (122, 0xFF)]
+    assert (132, 0x03) in top.starts
+    assert [channel.counters["TRIGGERS"] for channel in top.channels] == [1] * 8
+    assert [channel.counters["MISSED_TRIGGERS"] for channel in top.channels] == [0] * 8
+
+
+def test_written_delay_applies_to_later_triggers_only():
+    top = armed_top()
+    top.write(TRIG_MASK, 0x01)
+    top.write(TRIG_DELAY, 4)
+    top.trig_in()
+    top.write(TRIG_DELAY, 0)
+    top.tick(3)
+    top.trig_in()
+    top.tick(20)
+    assert top.starts == [(3 + TRIGGER_LATENCY, 0x01), (TRIGGER_LATENCY + 4, 0x01)]
+
+
+def test_lowered_delay_merges_triggers():
+    top = armed_top()
+    top.write(TRIG_MASK, 0x01)
+    top.write(TRIG_DELAY, 2)
+    top.trig_in()
+    top.tick(1)
+    top.write(TRIG_DELAY, 1)
+    top.trig_in()
+    top.tick(20)
+    assert top.issues == [(1, 0x01), (2, 0x01)]
+    assert top.starts == [(1 + TRIGGER_LATENCY + 1, 0x01)]
+    assert top.channels[0].counters["TRIGGERS"] == 1
+    assert top.channels[0].counters["MISSED_TRIGGERS"] == 0
+
+
+def test_raised_delay_never_merges_triggers():
+    top = armed_top()
+    top.write(TRIG_MASK, 0x01)
+    top.write(TRIG_DELAY, 1)
+    top.trig_in()
+    top.tick(1)
+    top.write(TRIG_DELAY, 2)
+    top.trig_in()
+    top.tick(20)
+    assert top.starts == [(TRIGGER_LATENCY + 1, 0x01), (1 + TRIGGER_LATENCY + 2, 0x01)]
+    assert top.channels[0].counters["TRIGGERS"] == 1
+    assert top.channels[0].counters["MISSED_TRIGGERS"] == 1
+
+
+def test_delay_lowered_to_zero_keeps_trigger_in_flight():
+    top = armed_top()
+    top.write(TRIG_MASK, 0x01)
+    top.write(TRIG_DELAY, 6)
+    top.trig_in()
+    top.tick(2)
+    top.write(TRIG_DELAY, 0)
+    top.tick(20)
+    assert top.starts == [(TRIGGER_LATENCY + 6, 0x01)]
+
+
+def test_core_reset_clears_triggers_in_flight():
+    top = armed_top()
+    top.write(TRIG_DELAY, 0x66666666)
+    top.trig_in()
+    top.tick(TRIGGER_LATENCY + 2)
+    assert top.starts == []
+    top.core_reset()
+    for channel in top.channels:
+        channel.memory[0] = 0
+        channel.load_playlist([playlist_entry(0, 1)])
+        channel.arm()
+    top.tick(40)
+    assert top.starts == []
+    assert [channel.counters["TRIGGERS"] for channel in top.channels] == [0] * 8
