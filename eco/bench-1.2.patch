--- a/design.json
+++ b/design.json
@@ -97,7 +97,7 @@
    "+test=config +seed=8",
    "+test=wraps +seed=9",
    "+test=test_mode +seed=10",
-   "+test=clear +seed=11"
+   "+test=clear,writeback +seed=11"
   ]
  },
  "spec": "doc/plan.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -33,7 +33,8 @@
 from the seed. In every run except the workload, flit_clk and apb_clk are
 also detuned by up to 300 ppm in opposite directions, so the phase between
 the three clocks sweeps through every value during a run. The clear run
-always takes the full 300 ppm, with the sign drawn from the seed. The config
+always takes the full 300 ppm, with the sign drawn from the seed, and so does
+the run that adds the write-back steps to it. The config
 and test_mode runs also stop apb_clk (low) for a while. Outside the
 test_mode run, scan_clk, test_mode and scan_en stay at 0. scan_out must be
 0 whenever scan_en is 0. The three resets are driven low 1 ps after time 0,
@@ -105,8 +106,8 @@
 On the flit side, flit_tlp_ready and flit_dlp_ready must be 0 during a flit
 reset, and flit_dlp_full must be 1 exactly when 128 sequenced FLITs are
 outstanding. APB accesses must complete without wait states outside an APB
-reset, with apb_pslverr for illegal values, STATUS writes with a bit set
-outside 10:9 and other offsets, and STATUS must match the lanes, the replay
+reset, with apb_pslverr for illegal values, STATUS writes with an unused
+bit set (7:5 or 31:11) and other offsets, and STATUS must match the lanes, the replay
 state and the sticky error bits that the bench expects.
 
 A clear of STATUS bits 9 and 10 is judged by a read whose setup phase ends a
@@ -125,6 +126,25 @@
 that waits behind another when an APB reset falls, and an APB reset with no
 clear written, must leave the bits set.
 
+A STATUS write ignores ACTIVE_WIDTH and REPLAY_ACTIVE, so a value read from
+STATUS can be written back. Such a write-back must complete with
+apb_pslverr 0 and clear exactly the error bits that it carries, and one
+with an unused bit set must give apb_pslverr and clear nothing. The
+write-back loop reads STATUS, writes the value back, reads again after 4 or
+14 apb_clk cycles (counted, as above, to the end of the read's setup phase)
+and writes that value back. An error event is made at least 3 cycles after
+the first write's access phase, so after the first clear has landed, and
+before the second write's setup phase ends, so before the second clear can
+land. A sequence error is made from a TLP area that already waits in the
+block and must be taken within 20 flit_clk cycles. The read 14 cycles after
+the second write must then show the new error exactly when the second
+read's copy of that bit was 0. At 4 cycles the second read may still show
+the cleared bits, and the write-back of such a read erases the new error.
+At 14 cycles the second read must show the new error and no other error
+bit. In half of the 14-cycle loops the error is made after the second read
+instead, which must then show no error bit, and the error must survive its
+write-back.
+
 Every failed check prints the reason, ``BENCH FAIL`` and calls ``$error``.
 A watchdog ends a run that hangs. The last line of a passing run is
 ``BENCH PASS``.
@@ -149,11 +169,11 @@
 +test=config +seed=8                         R2           0.4
 +test=wraps +seed=9                          R9           0.1
 +test=test_mode +seed=10                                  0.1
-+test=clear +seed=11                                      0.6
++test=clear,writeback +seed=11               E1           1.4
 ============================================ ============ =======
 
 Run times are wall-clock seconds for the RTL in Verilator 5.046 on one
-thread, without the build, about 2.5 s for all twelve runs. The runs check
+thread, without the build, about 3.3 s for all twelve runs. The runs check
 the following.
 
 workload
@@ -226,11 +246,16 @@
    The clock controllers, the APB test clock mux and the reset bypass, seen
    at the ports. See below.
 
+clear,writeback
+   The clear steps below, then the write-back steps. The bench takes at
+   most twelve runs, so the write-back steps of release 1.2 follow the clear
+   steps in one run. ``+test=clear`` alone runs the clear steps.
+
 clear
    The write-one-to-clear of SEQ_ERROR and ACKNAK_ERROR. Before most steps a
    sequence gap and an ACK outside the window set both bits. Each bit alone
    and both are cleared, each after a write of 0 that must clear nothing.
-   Writes with each bit outside 10:9 set, and one of all ones, must give
+   Writes with each unused bit set, and one of all ones, must give
    apb_pslverr and leave both bits set. A second clear follows a first one
    after 0 to 7 cycles, and three clears follow one another with no gap.
    Forty clears meet an ACK outside the window in every flit_clk cycle, and
@@ -244,6 +269,20 @@
    measured), and one during a 100-FLIT replay at x4, which must run to its
    end with REPLAY_ACTIVE still 1 after the clear.
 
+writeback
+   The write-back of STATUS. At x1, x2, x4, x8 and x16 the value read with
+   both errors set is written back, then the value read with bit 10 masked
+   off, and then the value read after that. At x16 the value read is written
+   back with each unused bit set in turn, with 7:5 and 31:11 set, and as all
+   ones. Each of bits 4:0 and 8 is written with bit 9 and then with bit 10,
+   and 0x71F once. Six write-back loops run at 4 cycles and six at 14. In
+   two of each six the error event is an ACK outside the window, and in the
+   others a wrong sequence number. The run prints how many of the 4-cycle
+   loops read a stale error bit. Last, the value read during a 100-FLIT
+   replay at x4 (REPLAY_ACTIVE set) is written back with bit 31 set, which
+   must give apb_pslverr, and then as read, which must clear both errors
+   while the replay runs to its end.
+
 The collision runs can only compare outcomes at the ports. Both an ACK that
 makes progress and a NAK must beat a timer expiry in the same cycle, so a
 NAK may not lose where an ACK one cycle later than it still wins, and a NAK
@@ -369,6 +408,16 @@
 there only once it uses up that slack. The APB reset 3 cycles after a clear
 catches a crossing that takes longer than 3 cycles.
 
+The flit_clk cycle in which a wrong sequence number sets SEQ_ERROR is not
+seen at the ports either. The write-back loop makes that FLIT from a TLP
+area that already waits in the block, 3 apb_clk cycles after the first
+write, and takes the error as set before the second write's setup phase
+ends, at least 2 apb_clk cycles later. The loops with an ACK error do not
+rest on this. At 4 cycles the expected outcome follows the second read, so
+a block whose snapshot were fast enough to show the clear at 4 cycles would
+never reach the erase. The run prints how many 4-cycle reads were stale,
+and ``writeback_error_late`` shows that the erase is checked when they are.
+
 Checks seen to fail
 -------------------
 
@@ -485,6 +534,46 @@
 the window in the same cycle passes every run (see Not covered), so it has
 no patch here.
 
+The faults of the STATUS write-back of release 1.2 are caught by
+``+test=clear,writeback +seed=11``. Those of the write rule reach the clear
+steps first where these write the same bit.
+
+======================== ================================== ==============================================
+check                    fault (patch)                      first error
+======================== ================================== ==============================================
+bit 8 ignored            the write rule still checks        ``STATUS write of 00000700 completed with
+                         REPLAY_ACTIVE                      apb_pslverr 1``
+                         (writeback_bit8_checked)
+bits 4:0 ignored         the write rule still checks        ``STATUS write of 00000601 completed with
+                         ACTIVE_WIDTH                       apb_pslverr 1``
+                         (writeback_width_checked)
+write-back at x16        the write rule checks bit 4        ``STATUS write of 00000610 completed with
+                         (writeback_bit4_checked)           apb_pslverr 1``
+bits 7:5 checked         the write rule leaves out bit 5    ``STATUS write of 00000620 completed with
+                         (writeback_bit5_ignored)           apb_pslverr 0``
+bit 11 checked           the write rule leaves out bit 11   ``STATUS write of 00000e00 completed with
+                         (writeback_bit11_ignored)          apb_pslverr 0``
+bit 31 checked           the write rule leaves out bit 31   ``STATUS write of 80000600 completed with
+                         (writeback_bit31_ignored)          apb_pslverr 0``
+4-cycle write-back loop  the bench makes the error after    ``STATUS.SEQ_ERROR reads 1 14 apb_clk cycles
+                         the second clear has landed        after a write-back of 00000610 read 4 cycles
+                         (writeback_error_late)             after a write-back of 00000610, with a
+                                                            sequence error between the two clears``
+======================== ================================== ==============================================
+
+The last one shows that the 4-cycle loop tells an erased error from one that
+survives: the second read still showed both bits, so the error had to be
+erased. On the RTL all six 4-cycle loops of the run read a stale error bit.
+
+Two patches of release 1.1 do not apply to these sources.
+clear_no_pslverr changes the line of the write check that release 1.2
+replaces, and a write of 0x601 is legal now. clear_sequence_flood_off has
+the old comment of the STATUS write task as its context. The same changes
+made on these sources are caught, every STATUS write accepted by the
+write-back run with ``STATUS write of 00000620 completed with apb_pslverr
+0``, and the stopped sequence errors by the clear run with its expected
+error.
+
 Two checks had to be strengthened before any fault reached them. The lanes
 were checked for idle once, after the first capture request of the resend.
 A transfer that lands needs at least eight more lane_clk cycles before the
@@ -523,7 +612,11 @@
 of the 30 drawn mutants and 18 of the 20 control mutants, and gave 99.3% of
 the lines and 99.1% of the branches. On the RTL of release 1.1, with the
 clear run, ``signoff run signoff/txls_eco.toml --only
-lock,design,bench,mutants,coverage`` gave the same counts and coverage. The
+lock,design,bench,mutants,coverage`` gave the same counts and coverage, and
+so did ``signoff run signoff/txls_eco2.toml --only
+lock,design,bench,mutants,coverage`` on the RTL of release 1.2 with the
+write-back steps. None of the mutants drawn there lies in the changed write
+check, whose bits the write-back faults below cover instead. The
 two control survivors are the last two described below. Two of the drawn
 mutants lie in the clear handshake (the sender's launch stuck at 0 and the
 receiver's synchronized request stuck at 0), and only the clear run catches
diff -ruN a/tb/txls_tb.sv b/tb/txls_tb.sv
--- a/tb/txls_tb.sv
+++ b/tb/txls_tb.sv
@@ -12,6 +12,10 @@
   localparam logic [31:0] SeqError = 32'h200;
   localparam logic [31:0] AcknakError = 32'h400;
   localparam logic [31:0] ErrorBits = SeqError | AcknakError;
+  localparam logic [31:0] ReplayActive = 32'h100;
+  localparam logic [31:0] UnusedBits = 32'hFFFF_F8E0;
+  localparam int Widths [5] = '{1, 2, 4, 8, 16};
+  localparam int ReadOnlyBits [6] = '{0, 1, 2, 3, 4, 8};
 
   real lane_period = 0.625;
   real flit_period = 1.0;
@@ -288,7 +292,7 @@
       LinkWidth: return value inside {1, 2, 4, 8, 16};
       SkpInterval: return value >= 16 && value <= 4095;
       ReplayTimeout: return value >= 16 && value <= 65535;
-      Status: return (value & ~ErrorBits) == 0;
+      Status: return (value & UnusedBits) == 0;
       default: return 0;
     endcase
   endfunction
@@ -1231,12 +1235,12 @@
     if (board != null && sequence_flood && board.sequence_offset == 0) board.sequence_offset = 3;
   end
 
-  // a STATUS write completes with apb_pslverr exactly when it sets a bit outside 10:9
+  // a STATUS write completes with apb_pslverr exactly when it sets an unused bit (7:5 or 31:11)
   task automatic clear_write(logic [31:0] bits, bit at_once = 0);
     logic [31:0] read_data;
     logic error;
     apb_access(1, Status, bits, read_data, error, at_once);
-    if (error !== ((bits & ~ErrorBits) != 0))
+    if (error !== ((bits & UnusedBits) != 0))
       board.fail($sformatf("STATUS write of %h completed with apb_pslverr %b", bits, error));
   endtask
 
@@ -1308,10 +1312,10 @@
       check_errors(value, !bits[9], !bits[10], $sformatf("on the second read after a clear of %h", bits));
     end
 
-    // any bit outside 10:9 gives apb_pslverr and clears nothing
+    // any unused bit gives apb_pslverr and clears nothing
     make_errors();
     for (int index = 0; index < 32; index++)
-      if (index != 9 && index != 10) clear_write((32'h1 << index) | ErrorBits, 1);
+      if (UnusedBits[index]) clear_write((32'h1 << index) | ErrorBits, 1);
     clear_write('1, 1);
     read_status_after(11, value);
     check_errors(value, 1, 1, "11 apb_clk cycles after STATUS writes with a bit set outside 10:9");
@@ -1525,6 +1529,197 @@
     check_status(4, 0);
   endtask
 
+  // STATUS write-back
+
+  // one FLIT with a wrong sequence number, from a TLP area that already waits in the block
+  task automatic sequence_error_event();
+    int made_then = board.made;
+    board.sequence_offset = 3;
+    board.drain = 1;
+    for (int i = 0; i < 20 && board.made == made_then; i++) @(negedge flit_clk);
+    board.drain = 0;
+    if (board.made == made_then) board.fail("the FLIT with a wrong sequence number was not taken within 20 flit_clk cycles");
+  endtask
+
+  task automatic stage_area();
+    board.lone_beat = 1;
+    for (int i = 0; i < 100 && board.areas_done <= board.sequenced_taken; i++) @(negedge flit_clk);
+    if (board.areas_done <= board.sequenced_taken) board.fail("the lone TLP beat was not taken");
+  endtask
+
+  function automatic string loop_event(bit acknak, bit after_read);
+    string kind = "a sequence error";
+    string place = "between the two clears";
+    if (acknak) kind = "an ACK error";
+    if (after_read) place = "between the read and the write";
+    return {kind, " ", place};
+  endfunction
+
+  // Firmware reads STATUS, writes the value back, reads again after the given spacing and writes that back. An
+  // error event (a wrong sequence number, or an ACK outside the window) is made after the first clear has
+  // landed and before the second write, or, with after_read set, between the second read and its write-back.
+  task automatic write_back_loop(int spacing, bit acknak, bit after_read, output logic [31:0] second);
+    logic [31:0] first;
+    logic [31:0] value;
+    logic [31:0] event_bit = acknak ? AcknakError : SeqError;
+    string when;
+
+    make_errors();
+    if (!acknak) stage_area();
+    read_status(first);
+    if (first !== (32'(board.lane_width) | ErrorBits))
+      board.fail($sformatf("STATUS reads %h with both errors set at x%0d", first, board.lane_width));
+    clear_write(first, 1);
+    fork
+      begin
+        read_status_after(spacing, second);
+        if (after_read) begin
+          if (acknak) begin
+            board.ack_mode = AckManual;
+            manual_raw(0, 10'(board.seq_of(board.acked + 300)));
+          end else begin
+            sequence_error_event();
+          end
+        end
+        clear_write(second, 1);
+      end
+      if (!after_read) begin
+        repeat (3) @(posedge apb_clk);
+        #(1ns);
+        if (acknak) begin
+          board.ack_mode = AckManual;
+          manual_raw(0, 10'(board.seq_of(board.acked + 300)));
+        end else begin
+          sequence_error_event();
+        end
+      end
+    join
+    if (acknak) wait_manual_sent();
+    when = $sformatf("14 apb_clk cycles after a write-back of %h read %0d cycles after a write-back of %h, with %s",
+                     second, spacing, first, loop_event(acknak, after_read));
+    read_status_after(14, value);
+    check_errors(value, event_bit[9] && !second[9], event_bit[10] && !second[10], when);
+    if (value[4:0] != board.lane_width || value[8] !== 0) board.fail($sformatf("STATUS reads %h %s", value, when));
+    board.errors_cleared(ErrorBits & ~(event_bit & ~second));
+    board.ack_mode = AckAuto;
+    settle();
+    check_status(board.lane_width, 0);
+  endtask
+
+  task automatic test_writeback();
+    logic [31:0] value;
+    logic [31:0] second;
+    int last;
+    int baseline;
+    int stale;
+    bit seen;
+
+    // the value read at each width written back, then with bit 10 masked and bit 9 kept
+    foreach (Widths[i]) begin
+      set_width(Widths[i]);
+      make_errors();
+      read_status(value);
+      if (value !== (32'(Widths[i]) | ErrorBits))
+        board.fail($sformatf("STATUS reads %h with both errors set at x%0d", value, Widths[i]));
+      clear_write(value, 1);
+      read_status_after(11, value);
+      check_errors(value, 0, 0, $sformatf("11 apb_clk cycles after a write-back at x%0d", Widths[i]));
+      if (value[4:0] != Widths[i]) board.fail($sformatf("STATUS.ACTIVE_WIDTH reads %0d after a write-back at x%0d", value[4:0], Widths[i]));
+      board.errors_cleared(ErrorBits);
+      make_errors();
+      read_status(value);
+      clear_write(value & ~AcknakError, 1);
+      read_status_after(11, value);
+      check_errors(value, 0, 1, $sformatf("11 apb_clk cycles after a write-back of SEQ_ERROR alone at x%0d", Widths[i]));
+      clear_write(value, 1);
+      read_status_after(11, value);
+      check_errors(value, 0, 0, $sformatf("11 apb_clk cycles after a write-back of ACKNAK_ERROR alone at x%0d", Widths[i]));
+      board.errors_cleared(ErrorBits);
+    end
+
+    // each unused bit on a value read back gives apb_pslverr and clears nothing
+    make_errors();
+    read_status(value);
+    for (int index = 0; index < 32; index++)
+      if (UnusedBits[index]) clear_write(value | (32'h1 << index), 1);
+    clear_write(value | 32'hE0, 1);
+    clear_write(value | 32'hFFFF_F800, 1);
+    clear_write('1, 1);
+    read_status_after(11, value);
+    check_errors(value, 1, 1, "11 apb_clk cycles after write-backs with an unused bit set");
+    if (value[4:0] != board.lane_width || value[8] !== 0)
+      board.fail($sformatf("STATUS reads %h after write-backs with an unused bit set", value));
+
+    // each read-only bit with bit 9, then with bit 10
+    foreach (ReadOnlyBits[i]) begin
+      logic [31:0] bits = 32'h1 << ReadOnlyBits[i];
+      if (i > 0) make_errors();
+      clear_write(bits | SeqError);
+      read_status_after(11, value);
+      check_errors(value, 0, 1, $sformatf("11 apb_clk cycles after a clear of %h", bits | SeqError));
+      clear_write(bits | AcknakError, 1);
+      read_status_after(11, value);
+      check_errors(value, 0, 0, $sformatf("11 apb_clk cycles after a clear of %h", bits | AcknakError));
+      board.errors_cleared(ErrorBits);
+    end
+    make_errors();
+    clear_write(32'h11F | ErrorBits);
+    read_status_after(11, value);
+    check_errors(value, 0, 0, "11 apb_clk cycles after a clear of 0000071f");
+    board.errors_cleared(ErrorBits);
+
+    // The write-back loop of the design review at 4 and 14 apb_clk cycles. At 4 the second read may still show
+    // the cleared bits, and its write-back then erases the new error, so the outcome follows that read's bits.
+    stale = 0;
+    for (int trial = 0; trial < 6; trial++) begin
+      write_back_loop(4, trial % 3 == 2, 0, second);
+      if (second & ErrorBits) stale++;
+    end
+    $display("%t %0d of 6 reads 4 apb_clk cycles after a write-back still showed an error bit", $realtime, stale);
+
+    // at 14 the read shows the new error and nothing else, and an error after that read survives its write-back
+    for (int trial = 0; trial < 6; trial++) begin
+      write_back_loop(14, trial % 3 == 2, trial % 2, second);
+      if (second[10:9] !== (trial % 2 ? 2'b00 : trial % 3 == 2 ? 2'b10 : 2'b01))
+        board.fail($sformatf("STATUS reads %h 14 apb_clk cycles after a write-back, with %s", second,
+                             loop_event(trial % 3 == 2, trial % 2)));
+    end
+
+    // a write-back during a 100-FLIT replay at x4 carries REPLAY_ACTIVE and the width, and the replay runs on
+    set_width(4);
+    make_errors();
+    board.ack_mode = AckManual;
+    last = board.made + 99;
+    board.sequenced_limit = last + 1;
+    traffic(0, 0, 0);
+    wait_received(last);
+    board.traffic_on = 0;
+    board.sequenced_limit = -1;
+    baseline = board.duplicates;
+    manual(1, board.acked);
+    wait_manual_sent();
+    seen = 0;
+    for (int poll = 0; poll < 20 && !seen; poll++) begin
+      read_status(value);
+      seen = value[8];
+    end
+    if (value !== (4 | ReplayActive | ErrorBits)) board.fail($sformatf("STATUS reads %h during a 100-FLIT replay at x4", value));
+    clear_write(value | 32'h8000_0000, 1);
+    clear_write(value, 1);
+    read_status_after(11, value);
+    check_errors(value, 0, 0, "11 apb_clk cycles after a write-back during a replay");
+    board.errors_cleared(ErrorBits);
+    for (int i = 0; i < 3000 && board.duplicates < baseline + 100; i++) flit_cycles(1);
+    if (value[8] !== 1 || board.duplicates < baseline + 100)
+      board.fail($sformatf("a write-back stopped a 100-FLIT replay: REPLAY_ACTIVE %b 11 apb_clk cycles after it, %0d FLITs replayed",
+                           value[8], board.duplicates - baseline));
+    manual(0, last);
+    wait_manual_sent();
+    settle();
+    set_width(16);
+    check_status(16, 0);
+  endtask
+
   // test session helpers
 
   task automatic stop_scan();
@@ -1931,7 +2126,7 @@
     if (test != "workload") begin
       drift = board.range(-300, 300) * 1.0e-6;
       // the clear run sweeps the phase between flit_clk and apb_clk as fast as the tolerance allows
-      if (test == "clear") drift = drift < 0 ? -300.0e-6 : 300.0e-6;
+      if (test == "clear" || test == "clear,writeback") drift = drift < 0 ? -300.0e-6 : 300.0e-6;
       flit_period = flit_period * (1.0 + drift);
       apb_period = apb_period * (1.0 - drift);
     end
@@ -1940,6 +2135,7 @@
       "widths": limit = 30us;
       "fifo": limit = 30us;
       "clear": limit = 60us;
+      "clear,writeback": limit = 150us;
       default: limit = 25us;
     endcase
     $display("%t %s: seed %0d, lane_clk %0.4f ns, flit_clk %0.6f ns, apb_clk %0.5f ns",
@@ -1992,6 +2188,10 @@
       "wraps": test_wraps();
       "test_mode": test_test_mode();
       "clear": test_clear();
+      "clear,writeback": begin
+        test_clear();
+        test_writeback();
+      end
       default: board.fail($sformatf("unknown test %s", test));
     endcase
 
