Threshold 0 turns the packet number threshold event off in the reference model, the metal-only ECO of
release 1.3, as the design review asks in section "Spare field and metal-only ECO (release 1.3)". Apply with
patch -p1 from the repository root after the release 1.2 patches.

diff -ruN a/model/ref/table.py b/model/ref/table.py
--- a/model/ref/table.py
+++ b/model/ref/table.py
@@ -27,13 +27,13 @@
         return self.entries[index][2] != 0
 
     # A frame on a usable entry takes P and writes back P+1, or 0 after 0xFFFFFFFF. A frame sent with P at or
-    # above the threshold raises the threshold event with its entry.
+    # above the threshold raises the threshold event with its entry. Threshold 0 turns the compare off.
     def frame(self, index):
         key, subkey, pn = self.entries[index]
         if pn == 0:
             return None
         self.entries[index] = (key, subkey, 0 if pn == PN_LAST else pn + 1)
-        if pn >= self.threshold:
+        if self.threshold != 0 and pn >= self.threshold:
             self.threshold_events.append(index)
         self.held_key = key
         self.in_flight += 1
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -253,10 +253,10 @@
     assert table.threshold_events == [2, 2, 3]
 
 
-def test_threshold_zero_and_last():
+def test_threshold_one_and_last():
     table = ref.AssociationTable()
     key = bytes(range(16))
-    table.config(0)
+    table.config(1)
     table.load(4, key, 1)
     table.frame(4)
     assert table.threshold_events == [4]
@@ -285,7 +285,7 @@
 def test_threshold_dropped_frames():
     table = ref.AssociationTable()
     key = bytes(range(16))
-    table.config(0)
+    table.config(1)
     assert table.frame(7) is None
     table.load(8, key, 0xFFFFFFFF)
     table.frame(8)
@@ -293,6 +293,75 @@
     assert table.threshold_events == [8]
 
 
+def test_threshold_zero_turns_off():
+    table = ref.AssociationTable()
+    key = bytes(range(16))
+    table.config(0)
+    table.load(9, key, 1)
+    table.load(10, key, 0xFFFFFFFF)
+    assert table.frame(9) == (key, 1)
+    assert table.frame(10) == (key, 0xFFFFFFFF)
+    _frames(table, 9, 3)
+    assert table.threshold_events == []
+    assert table.frame(10) is None
+
+
+def test_threshold_one_every_frame():
+    table = ref.AssociationTable()
+    key = bytes(range(16))
+    table.config(1)
+    table.load(11, key, 1)
+    table.load(12, key, 0xFFFFFFFE)
+    _frames(table, 11, 2)
+    _frames(table, 12, 3)
+    assert table.threshold_events == [11, 11, 12, 12]
+
+
+# A CONFIG counts from the first frame whose entry is read after it, in either direction.
+def test_threshold_config_to_and_from_zero():
+    table = ref.AssociationTable()
+    key = bytes(range(16))
+    table.load(13, key, 0x100)
+    table.load(14, key, 0x100)
+    table.config(0)
+    _frames(table, 13, 2)
+    table.config(0x100)
+    table.frame(14)
+    table.frame(13)
+    assert table.threshold_events == [14, 13]
+    table.config(0)
+    _frames(table, 14, 2)
+    assert table.threshold_events == [14, 13]
+    table.config(0x104)
+    _frames(table, 13, 2)
+    assert table.threshold_events == [14, 13, 13]
+
+
+# An event raised before a CONFIG to 0 still reaches the register.
+def test_threshold_event_before_config_zero():
+    table = ref.AssociationTable()
+    event = ref.ThresholdEvent()
+    table.config(0x100)
+    table.load(15, bytes(range(16)), 0x100)
+    table.frame(15)
+    table.config(0)
+    table.frame(15)
+    assert table.threshold_events == [15]
+    event.cycle(table.threshold_events.pop(0))
+    assert (event.flag, event.index) == (True, 15)
+
+
+def test_threshold_core_reset_after_zero():
+    table = ref.AssociationTable()
+    key = bytes(range(16))
+    table.config(0)
+    table.core_reset()
+    assert table.threshold == ref.PN_THRESHOLD_RESET
+    table.load(16, key, 0xBFFFFFFF)
+    _frames(table, 16, 2)
+    assert table.threshold_events == [16]
+
+
 def test_threshold_event_register():
     event = ref.ThresholdEvent()
     assert (event.flag, event.index) == (False, 0)
