diff -ruN a/model/ref/__init__.py b/model/ref/__init__.py
--- a/model/ref/__init__.py
+++ b/model/ref/__init__.py
@@ -6,4 +6,4 @@
     data_block, start_block, terminate_block, idle_block, parity_block,
     gap_idles, frame_blocks, gearbox, ungearbox,
 )
-from .table import AssociationTable
+from .table import AssociationTable, ThresholdEvent, PN_THRESHOLD_RESET
diff -ruN a/model/ref/table.py b/model/ref/table.py
--- a/model/ref/table.py
+++ b/model/ref/table.py
@@ -2,6 +2,7 @@
 
 ENTRIES = 256
 PN_LAST = 0xFFFFFFFF
+PN_THRESHOLD_RESET = 0xC0000000
 
 
 class AssociationTable:
@@ -12,6 +13,12 @@
         self.held_key = None
         self.in_flight = 0
         self.zeroize_open = False
+        self.threshold = PN_THRESHOLD_RESET
+        self.threshold_events = []
+
+    # CONFIG: frames whose entry is read from now on are compared with the new threshold.
+    def config(self, threshold):
+        self.threshold = threshold
 
     def load(self, index, key, pn):
         self.entries[index] = (key, aes128_encrypt(key, bytes(16)), pn)
@@ -19,12 +26,15 @@
     def usable(self, index):
         return self.entries[index][2] != 0
 
-    # A frame on a usable entry takes P and writes back P+1, or 0 after 0xFFFFFFFF.
+    # A frame on a usable entry takes P and writes back P+1, or 0 after 0xFFFFFFFF. A frame sent with P at or
+    # above the threshold raises the threshold event with its entry.
     def frame(self, index):
         key, subkey, pn = self.entries[index]
         if pn == 0:
             return None
         self.entries[index] = (key, subkey, 0 if pn == PN_LAST else pn + 1)
+        if pn >= self.threshold:
+            self.threshold_events.append(index)
         self.held_key = key
         self.in_flight += 1
         return key, pn
@@ -53,9 +63,27 @@
         self.in_flight = 0
         self.zeroize_open = False
         self.held_key = None
+        self.threshold = PN_THRESHOLD_RESET
 
     def keys_held(self):
         keys = {key for key, subkey, pn in self.entries if any(key) or any(subkey)}
         if self.held_key is not None:
             keys.add(self.held_key)
         return keys
+
+
+class ThresholdEvent:
+    """EVENTS bit 8 and PN_INDEX, one AHB cycle a call."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.flag = False
+        self.index = 0
+
+    # An event in the cycle of a write that clears the bit leaves it set, and counts as the first after the clear.
+    def cycle(self, event_index=None, clear=False):
+        if event_index is not None and (clear or not self.flag):
+            self.index = event_index
+        self.flag = event_index is not None or (self.flag and not clear)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -230,3 +230,82 @@
     assert table.keys_held() == {key}
     table.core_reset()
     assert table.keys_held() == set()
+
+
+# PACKET NUMBER THRESHOLD
+def _frames(table, index, count):
+    return [table.frame(index) for _ in range(count)]
+
+
+def test_threshold_compare():
+    table = ref.AssociationTable()
+    key = bytes(range(16))
+    threshold = 0x6A09E667
+    table.config(threshold)
+    table.load(2, key, threshold - 1)
+    _frames(table, 2, 1)
+    assert table.threshold_events == []
+    _frames(table, 2, 2)
+    assert table.threshold_events == [2, 2]
+    # unsigned: P above 0x80000000 against a threshold below it
+    table.load(3, key, 0xFFFFFFFF)
+    assert table.frame(3) == (key, 0xFFFFFFFF)
+    assert table.threshold_events == [2, 2, 3]
+
+
+def test_threshold_zero_and_last():
+    table = ref.AssociationTable()
+    key = bytes(range(16))
+    table.config(0)
+    table.load(4, key, 1)
+    table.frame(4)
+    assert table.threshold_events == [4]
+    table.config(0xFFFFFFFF)
+    table.load(5, key, 0xFFFFFFFE)
+    table.frame(4)
+    table.frame(5)
+    assert table.threshold_events == [4]
+    table.frame(5)
+    assert table.threshold_events == [4, 5]
+
+
+def test_threshold_reset_value():
+    table = ref.AssociationTable()
+    key = bytes(range(16))
+    assert table.threshold == ref.PN_THRESHOLD_RESET == 0xC0000000
+    table.config(0x10)
+    table.core_reset()
+    table.load(6, key, 0xBFFFFFFF)
+    table.frame(6)
+    assert table.threshold_events == []
+    table.frame(6)
+    assert table.threshold_events == [6]
+
+
+def test_threshold_dropped_frames():
+    table = ref.AssociationTable()
+    key = bytes(range(16))
+    table.config(0)
+    assert table.frame(7) is None
+    table.load(8, key, 0xFFFFFFFF)
+    table.frame(8)
+    assert table.frame(8) is None
+    assert table.threshold_events == [8]
+
+
+def test_threshold_event_register():
+    event = ref.ThresholdEvent()
+    assert (event.flag, event.index) == (False, 0)
+    event.cycle(0x11)
+    event.cycle(0x22)
+    assert (event.flag, event.index) == (True, 0x11)
+    event.cycle(clear=True)
+    event.cycle()
+    assert (event.flag, event.index) == (False, 0x11)
+    event.cycle(0x33)
+    assert (event.flag, event.index) == (True, 0x33)
+    # an event and a clear in one cycle
+    event.cycle(0x44, clear=True)
+    assert (event.flag, event.index) == (True, 0x44)
+    event.reset()
+    assert (event.flag, event.index) == (False, 0)
