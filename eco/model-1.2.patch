diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -25,7 +25,8 @@
                unit counter and the 40-bit words of all 16 lanes
 replay         go-back-N replay buffer, one call per flit_clk cycle
 status         write rule of STATUS, the clear of SEQ_ERROR and ACKNAK_ERROR
-               in the flit domain and the one clear in transfer
+               in the flit domain, the one clear in transfer and the
+               snapshot that software reads
 ============== ===============================================================
 
 Running
@@ -42,7 +43,10 @@
 the interface specification's ACK and NAK table. For the STATUS clear they
 check the write rule, an error event that beats a clear in the same
 flit_clk cycle, clears that wait behind the one in transfer, and the clear
-that each reset interrupts. They also fail when a vector file in
+that each reset interrupts. For release 1.2 they check that a value read
+from STATUS at any width and during a replay can be written back, that a bit
+read as 0 is not cleared, and that a write-back of a stale read erases an
+error that came after the first clear. They also fail when a vector file in
 ``tests/cases`` differs from what the model gives.
 
 The vectors are regenerated, or compared without writing, by::
@@ -108,6 +112,9 @@
   which flit_clk cycle the request arrives and when the acknowledge returns
   to the APB side. Bits written while a clear is in transfer are kept in
   one waiting set, which becomes the next transfer at the acknowledge.
+* The snapshot that software reads is copied from the error bits only when
+  the caller says that one has arrived, so a test chooses whether a read is
+  stale.
 * A new SKP_INTERVAL value sets the spacing that follows the next SKP
   ordered set. The SKP ordered set that is pending is still timed by the old
   value.
diff -ruN a/model/txls/status.py b/model/txls/status.py
--- a/model/txls/status.py
+++ b/model/txls/status.py
@@ -2,11 +2,19 @@
 SEQ_ERROR = 1 << 9
 ACKNAK_ERROR = 1 << 10
 ERROR_BITS = SEQ_ERROR | ACKNAK_ERROR
+ACTIVE_WIDTH = 0x1F
+REPLAY_ACTIVE = 1 << 8
 WORD_MASK = 0xFFFFFFFF
+UNUSED_BITS = WORD_MASK & ~(ACTIVE_WIDTH | REPLAY_ACTIVE | ERROR_BITS)
 
 
+def word(width, replay_active, errors):
+    return (width & ACTIVE_WIDTH) | (REPLAY_ACTIVE if replay_active else 0) | (errors & ERROR_BITS)
+
+
+# the read-only fields are ignored, so a value read from STATUS can be written back
 def write_error(value):
-    return bool(value & WORD_MASK & ~ERROR_BITS)
+    return bool(value & UNUSED_BITS)
 
 
 class ErrorBits:
@@ -66,6 +74,7 @@
     def __init__(self):
         self.errors = ErrorBits()
         self.sender = ClearSender()
+        self.shown = 0
 
     def write(self, value):
         return self.sender.write(value)
@@ -73,6 +82,13 @@
     def read(self):
         return self.errors.value
 
+    # STATUS as software sees it: the error bits of the last snapshot that reached the APB domain
+    def snapshot(self):
+        return self.shown
+
+    def publish(self):
+        self.shown = self.errors.value
+
     def flit_cycle(self, events=0, arrives=False):
         clear = self.sender.arrive() if arrives else 0
         return self.errors.cycle(events, clear)
@@ -91,3 +107,4 @@
     # a request that the flit domain has seen is applied already, the rest is lost
     def apb_reset(self):
         self.sender.reset()
+        self.shown = 0
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -511,7 +511,7 @@
         for value in (0, status.SEQ_ERROR, status.ACKNAK_ERROR, status.ERROR_BITS):
             self.assertFalse(status.write_error(value))
         for bit in range(32):
-            if bit not in (9, 10):
+            if bit not in (0, 1, 2, 3, 4, 8, 9, 10):
                 self.assertTrue(status.write_error((1 << bit) | status.ERROR_BITS))
         self.assertTrue(status.write_error(0xFFFFFFFF))
 
@@ -525,7 +525,7 @@
         self.assertEqual(self.model.flit_cycle(arrives=True), status.ERROR_BITS)
 
     def test_error_write_changes_nothing(self):
-        self.assertTrue(self.model.write(status.ERROR_BITS | 0x100))
+        self.assertTrue(self.model.write(status.ERROR_BITS | 0x20))
         self.assertFalse(self.model.sender.in_transfer())
         self.assertEqual(self.model.flit_cycle(arrives=True), status.ERROR_BITS)
 
@@ -586,6 +586,76 @@
         self.assertEqual(self.model.flit_cycle(arrives=True), status.ACKNAK_ERROR)
 
 
+class StatusWriteBack(unittest.TestCase):
+    def setUp(self):
+        self.model = status.StatusClear()
+        self.model.flit_cycle(status.ERROR_BITS)
+        self.model.publish()
+
+    # a write of no error bit starts no transfer
+    def write_back(self, value):
+        self.assertFalse(self.model.write(value))
+        if self.model.sender.in_transfer():
+            self.model.flit_cycle(arrives=True)
+            self.model.acknowledge()
+
+    def test_read_only_fields_ignored(self):
+        for width in (0, 1, 2, 4, 8, 16):
+            for replay_active in (False, True):
+                for errors in (0, status.SEQ_ERROR, status.ACKNAK_ERROR, status.ERROR_BITS):
+                    self.assertFalse(status.write_error(status.word(width, replay_active, errors)))
+        for bit in (0, 1, 2, 3, 4, 8):
+            self.assertFalse(status.write_error((1 << bit) | status.ERROR_BITS))
+        self.assertFalse(status.write_error(0x7FF & ~0xE0))
+
+    def test_unused_fields_checked(self):
+        self.assertEqual(status.UNUSED_BITS, 0xFFFFF8E0)
+        for bit in (5, 6, 7, 11, 12, 20, 31):
+            value = (1 << bit) | status.word(16, True, status.ERROR_BITS)
+            self.assertTrue(self.model.write(value))
+            self.assertFalse(self.model.sender.in_transfer())
+        self.assertEqual(self.model.flit_cycle(arrives=True), status.ERROR_BITS)
+
+    def test_write_back_at_each_width(self):
+        for width in (1, 2, 4, 8, 16):
+            self.model.flit_cycle(status.ERROR_BITS)
+            self.write_back(status.word(width, False, status.ERROR_BITS))
+            self.assertEqual(self.model.read(), 0)
+
+    def test_write_back_during_replay(self):
+        self.write_back(status.word(4, True, status.ACKNAK_ERROR))
+        self.assertEqual(self.model.read(), status.SEQ_ERROR)
+
+    def test_bit_read_as_zero_is_kept(self):
+        self.model.flit_cycle(status.SEQ_ERROR)
+        self.write_back(status.word(16, False, 0))
+        self.assertEqual(self.model.read(), status.ERROR_BITS)
+
+    def test_error_between_read_and_write_survives(self):
+        self.write_back(self.model.snapshot() | 16)
+        self.model.publish()
+        read = self.model.snapshot() | 16
+        self.model.flit_cycle(status.SEQ_ERROR)
+        self.write_back(read)
+        self.assertEqual(self.model.read(), status.SEQ_ERROR)
+
+    def test_stale_read_erases_new_error(self):
+        self.write_back(self.model.snapshot() | 16)
+        stale = self.model.snapshot() | 16
+        self.model.flit_cycle(status.SEQ_ERROR)
+        self.write_back(stale)
+        self.model.publish()
+        self.assertEqual(self.model.snapshot(), 0)
+
+    def test_fresh_read_shows_new_error(self):
+        self.write_back(self.model.snapshot() | 16)
+        self.model.flit_cycle(status.SEQ_ERROR)
+        self.model.publish()
+        self.assertEqual(self.model.snapshot(), status.SEQ_ERROR)
+        self.write_back(self.model.snapshot() | 16)
+        self.assertEqual(self.model.read(), 0)
+
+
 class Vectors(unittest.TestCase):
     def read(self, name):
         lines = (gen_cases.CASES / name).read_text().splitlines()
