diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-24 15:27:40.622976000 +0000
+++ b/model/README.rst	2026-12-24 15:27:40.634875622 +0000
@@ -24,6 +24,8 @@
 lane_side      choice of SKP, FLIT or IDLE FLIT at each FLIT boundary, the
                unit counter and the 40-bit words of all 16 lanes
 replay         go-back-N replay buffer, one call per flit_clk cycle
+status         write rule of STATUS, the clear of SEQ_ERROR and ACKNAK_ERROR
+               in the flit domain and the one clear in transfer
 ============== ===============================================================
 
 Running
@@ -37,8 +39,11 @@
 CRC and ECC bytes, the crossbar source counts and the SKP spacing), the
 codeword property of every RS group, that striping and de-striping are the
 identity at every width, and the replay cases of the design review and of
-the interface specification's ACK and NAK table. They also fail when a
-vector file in ``tests/cases`` differs from what the model gives.
+the interface specification's ACK and NAK table. For the STATUS clear they
+check the write rule, an error event that beats a clear in the same
+flit_clk cycle, clears that wait behind the one in transfer, and the clear
+that each reset interrupts. They also fail when a vector file in
+``tests/cases`` differs from what the model gives.
 
 The vectors are regenerated, or compared without writing, by::
 
@@ -99,6 +104,10 @@
   includes a FLIT whose half 1 was written in the cycle of the NAK.
 * Unsequenced FLITs wait during a replay like sequenced ones, but are
   neither stored nor counted.
+* The STATUS clear is modelled by event, not by cycle. The caller says in
+  which flit_clk cycle the request arrives and when the acknowledge returns
+  to the APB side. Bits written while a clear is in transfer are kept in
+  one waiting set, which becomes the next transfer at the acknowledge.
 * A new SKP_INTERVAL value sets the spacing that follows the next SKP
   ordered set. The SKP ordered set that is pending is still timed by the old
   value.
diff -ruN a/model/txls/status.py b/model/txls/status.py
--- a/model/txls/status.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/txls/status.py	2026-12-24 15:27:40.634748694 +0000
@@ -0,0 +1,93 @@
+STATUS = 0x0C
+SEQ_ERROR = 1 << 9
+ACKNAK_ERROR = 1 << 10
+ERROR_BITS = SEQ_ERROR | ACKNAK_ERROR
+WORD_MASK = 0xFFFFFFFF
+
+
+def write_error(value):
+    return bool(value & WORD_MASK & ~ERROR_BITS)
+
+
+class ErrorBits:
+    def __init__(self):
+        self.value = 0
+
+    def cycle(self, events=0, clear=0):
+        # an error event in the cycle of the clear leaves its bit set
+        self.value = (events & ERROR_BITS) | (self.value & ~clear)
+        return self.value
+
+    def reset(self):
+        self.value = 0
+
+
+class ClearSender:
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.sending = 0
+        self.waiting = 0
+        self.seen = False
+
+    def write(self, value):
+        if write_error(value):
+            return True
+        bits = value & ERROR_BITS
+        if self.sending:
+            self.waiting |= bits
+        else:
+            self.sending = bits
+        return False
+
+    def in_transfer(self):
+        return bool(self.sending)
+
+    def arrive(self):
+        if not self.sending or self.seen:
+            return 0
+        self.seen = True
+        return self.sending
+
+    def drop(self):
+        if self.sending:
+            self.seen = True
+
+    def acknowledge(self):
+        if not self.seen:
+            raise RuntimeError("acknowledge before the flit domain saw the request")
+        self.sending = self.waiting
+        self.waiting = 0
+        self.seen = False
+
+
+class StatusClear:
+    def __init__(self):
+        self.errors = ErrorBits()
+        self.sender = ClearSender()
+
+    def write(self, value):
+        return self.sender.write(value)
+
+    def read(self):
+        return self.errors.value
+
+    def flit_cycle(self, events=0, arrives=False):
+        clear = self.sender.arrive() if arrives else 0
+        return self.errors.cycle(events, clear)
+
+    def acknowledge(self):
+        self.sender.acknowledge()
+
+    # the flit domain drops a clear that its reset interrupts, and the reset clears both bits
+    def flit_reset(self):
+        self.sender.drop()
+        self.errors.reset()
+
+    def lane_reset(self):
+        pass
+
+    # a request that the flit domain has seen is applied already, the rest is lost
+    def apb_reset(self):
+        self.sender.reset()
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-24 15:27:40.628860719 +0000
+++ b/tests/test_model.py	2026-12-24 15:27:40.640912486 +0000
@@ -6,7 +6,7 @@
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
 
 import gen_cases  # noqa: E402
-from txls import crc, fec, flit, lane_order, lane_side, striping  # noqa: E402
+from txls import crc, fec, flit, lane_order, lane_side, status, striping  # noqa: E402
 from txls.gearbox import Gearbox  # noqa: E402
 from txls.packer import Assembler, Packer  # noqa: E402
 from txls.replay import Half, ReplayBuffer  # noqa: E402
@@ -496,6 +496,96 @@
         self.assertEqual(self.buffer.acked, 1023)
 
 
+class StatusClearing(unittest.TestCase):
+    def setUp(self):
+        self.model = status.StatusClear()
+        self.model.flit_cycle(status.ERROR_BITS)
+
+    def clear(self, value, events=0):
+        self.assertFalse(self.model.write(value))
+        self.model.flit_cycle(events, arrives=True)
+        self.model.acknowledge()
+        return self.model.read()
+
+    def test_write_rules(self):
+        for value in (0, status.SEQ_ERROR, status.ACKNAK_ERROR, status.ERROR_BITS):
+            self.assertFalse(status.write_error(value))
+        for bit in range(32):
+            if bit not in (9, 10):
+                self.assertTrue(status.write_error((1 << bit) | status.ERROR_BITS))
+        self.assertTrue(status.write_error(0xFFFFFFFF))
+
+    def test_each_bit_alone(self):
+        self.assertEqual(self.clear(status.SEQ_ERROR), status.ACKNAK_ERROR)
+        self.assertEqual(self.clear(status.ACKNAK_ERROR), 0)
+
+    def test_write_of_zero_clears_nothing(self):
+        self.assertFalse(self.model.write(0))
+        self.assertFalse(self.model.sender.in_transfer())
+        self.assertEqual(self.model.flit_cycle(arrives=True), status.ERROR_BITS)
+
+    def test_error_write_changes_nothing(self):
+        self.assertTrue(self.model.write(status.ERROR_BITS | 0x100))
+        self.assertFalse(self.model.sender.in_transfer())
+        self.assertEqual(self.model.flit_cycle(arrives=True), status.ERROR_BITS)
+
+    def test_reads_do_not_clear(self):
+        for _ in range(3):
+            self.assertEqual(self.model.read(), status.ERROR_BITS)
+
+    def test_set_wins(self):
+        self.assertEqual(self.clear(status.ERROR_BITS, events=status.ACKNAK_ERROR), status.ACKNAK_ERROR)
+
+    def test_event_after_clear_sets_again(self):
+        self.assertEqual(self.clear(status.ERROR_BITS), 0)
+        self.assertEqual(self.model.flit_cycle(status.SEQ_ERROR), status.SEQ_ERROR)
+
+    def test_clears_in_transfer_wait_and_merge(self):
+        self.model.write(status.SEQ_ERROR)
+        self.model.write(status.ACKNAK_ERROR)
+        self.model.write(status.SEQ_ERROR)
+        self.assertEqual(self.model.flit_cycle(arrives=True), status.ACKNAK_ERROR)
+        self.model.flit_cycle(status.SEQ_ERROR)
+        self.model.acknowledge()
+        self.assertEqual(self.model.flit_cycle(arrives=True), 0)
+        self.model.acknowledge()
+        self.assertFalse(self.model.sender.in_transfer())
+
+    def test_flit_reset_drops_clear(self):
+        self.model.write(status.ERROR_BITS)
+        self.model.flit_reset()
+        self.assertEqual(self.model.read(), 0)
+        self.model.flit_cycle(status.ACKNAK_ERROR)
+        self.assertEqual(self.model.flit_cycle(arrives=True), status.ACKNAK_ERROR)
+        self.model.acknowledge()
+        self.assertEqual(self.clear(status.ACKNAK_ERROR), 0)
+
+    def test_lane_reset_keeps_clear(self):
+        self.model.write(status.ERROR_BITS)
+        self.model.lane_reset()
+        self.assertEqual(self.model.flit_cycle(arrives=True), 0)
+
+    def test_apb_reset_after_request_seen(self):
+        self.model.write(status.ERROR_BITS)
+        self.model.flit_cycle(arrives=True)
+        self.model.apb_reset()
+        self.assertEqual(self.model.read(), 0)
+        self.assertFalse(self.model.sender.in_transfer())
+
+    def test_apb_reset_before_request_seen(self):
+        self.model.write(status.SEQ_ERROR)
+        self.model.write(status.ACKNAK_ERROR)
+        self.model.apb_reset()
+        self.assertEqual(self.model.flit_cycle(arrives=True), status.ERROR_BITS)
+
+    def test_apb_reset_drops_waiting_bits(self):
+        self.model.write(status.SEQ_ERROR)
+        self.model.write(status.ACKNAK_ERROR)
+        self.model.flit_cycle(arrives=True)
+        self.model.apb_reset()
+        self.assertEqual(self.model.flit_cycle(arrives=True), status.ACKNAK_ERROR)
+
+
 class Vectors(unittest.TestCase):
     def read(self, name):
         lines = (gen_cases.CASES / name).read_text().splitlines()
