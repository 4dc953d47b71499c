# =============================================================================
# model.patch : RELEASE_STATUS in the reference model
# =============================================================================

--- a/model/reference/coloane_red_model.py
+++ b/model/reference/coloane_red_model.py
@@ -17,9 +17,13 @@
 KIND_REJECT = 2
 KIND_READ = 3
 
+STATUS_HIT = 0x1
+STATUS_MISSED = 0x2
+
 ADDRESS_EXPECT_COUNT = range(0x00, 0x08)
 ADDRESS_FLUSH = 0x10
 ADDRESS_RELEASE = 0x11
+ADDRESS_RELEASE_STATUS = 0x12
 ADDRESS_RESULT_COUNT = 0x20
 ADDRESS_RETRY_COUNT = 0x21
 ADDRESS_REJECT_COUNT = 0x22
@@ -250,8 +254,9 @@
 
 
 class Model:
-    def __init__(self, release=False):
+    def __init__(self, release=False, status=False):
         self.release = release
+        self.status = status
         self.reset()
 
     def reset(self):
@@ -260,6 +265,8 @@
         self.result_count = 0
         self.retry_count = 0
         self.reject_count = 0
+        self.release_hit = False
+        self.release_missed = False
         self.open_flit = None
         self.decisions = []
 
@@ -363,13 +370,18 @@
         elif address == ADDRESS_FLUSH:
             for entry in self.table:
                 entry.valid = False
+        elif address == ADDRESS_RELEASE_STATUS and self.status:
+            if value & STATUS_MISSED:
+                self.release_missed = False
 
     def discard(self, group):
         entry = self.table[group_index(group)]
-        if entry.valid and entry.group == group:
+        self.release_hit = entry.valid and entry.group == group
+        if self.release_hit:
             entry.valid = False
             self.decisions.append("release")
         else:
+            self.release_missed = True
             self.decisions.append("release miss")
 
     def read(self, address):
@@ -383,8 +395,13 @@
             return self.reject_count
         if address == ADDRESS_OPEN_GROUPS:
             return sum(1 for entry in self.table if entry.valid)
+        if address == ADDRESS_RELEASE_STATUS and self.status:
+            return self.release_status()
         return 0
 
+    def release_status(self):
+        return (STATUS_MISSED if self.release_missed else 0) | (STATUS_HIT if self.release_hit else 0)
+
     def open_groups(self):
         return sum(1 for entry in self.table if entry.valid)
 
@@ -541,6 +558,35 @@
         assert model.open_groups() == still_open and model.expect_count[5] == EXPECT_RESET
         out = model.beat(1, 5, ADDRESS_RELEASE, 0, 0, 0, TYPE_READ, 3)
         assert out[0].beats == [0]
+
+    # Release status
+    for status, seen in ((False, [0, 0, 0, 0, 0, 0]),
+                         (True, [STATUS_MISSED, STATUS_MISSED | STATUS_HIT, STATUS_MISSED | STATUS_HIT,
+                                 STATUS_HIT, STATUS_HIT, 0])):
+        model = Model(release=True, status=status)
+        reads = []
+
+        def status_read():
+            reads.append(model.beat(1, 0, ADDRESS_RELEASE_STATUS, 0, 0, 0, TYPE_READ, 0)[0].beats[0])
+
+        model.beat(1, 5, ADDRESS_RELEASE, 0, 0, 0, TYPE_WRITE, 0)
+        status_read()
+        model.beat(1, elements[0], 5, 1, FORMAT_FP16, 32, TYPE_CONTRIBUTION, 1)
+        model.beat(0, elements[1])
+        model.beat(1, 5, ADDRESS_RELEASE, 0, 0, 0, TYPE_WRITE, 2)
+        status_read()
+        model.beat(1, ~STATUS_MISSED, ADDRESS_RELEASE_STATUS, 0, 0, 0, TYPE_WRITE, 3)
+        model.beat(1, STATUS_MISSED, ADDRESS_FLUSH, 0, 0, 0, TYPE_WRITE, 4)
+        status_read()
+        model.beat(1, STATUS_MISSED, ADDRESS_RELEASE_STATUS, 0, 0, 0, TYPE_WRITE, 5)
+        status_read()
+        model.beat(1, elements[0], 6, 1, FORMAT_FP16, 32, TYPE_CONTRIBUTION, 6)
+        model.beat(0, elements[1])
+        status_read()
+        model.reset()
+        status_read()
+        assert reads == seen, (status, reads)
+
     assert group_index(0xFFFFFFFF) == 0x3C
     assert group_index(0x80000000) == 0x02
     assert group_index(0x00000041) == 0x01 ^ 0x01
