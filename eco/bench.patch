diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 17:20:46.877015574 +0000
+++ b/design.json	2026-12-24 17:20:46.885009149 +0000
@@ -96,7 +96,8 @@
    "+test=flit_reset +seed=7",
    "+test=config +seed=8",
    "+test=wraps +seed=9",
-   "+test=test_mode +seed=10"
+   "+test=test_mode +seed=10",
+   "+test=clear +seed=11"
   ]
  },
  "spec": "doc/plan.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 17:20:46.875729432 +0000
+++ b/tb/README.rst	2026-12-24 17:20:46.883798699 +0000
@@ -32,8 +32,9 @@
 flit_clk at 1.0 ns and apb_clk at 10 ns. The phase of each clock is drawn
 from the seed. In every run except the workload, flit_clk and apb_clk are
 also detuned by up to 300 ppm in opposite directions, so the phase between
-the three clocks sweeps through every value during a run. The config and
-test_mode runs also stop apb_clk (low) for a while. Outside the
+the three clocks sweeps through every value during a run. The clear run
+always takes the full 300 ppm, with the sign drawn from the seed. The config
+and test_mode runs also stop apb_clk (low) for a while. Outside the
 test_mode run, scan_clk, test_mode and scan_en stay at 0. scan_out must be
 0 whenever scan_en is 0. The three resets are driven low 1 ps after time 0,
 so that the reset synchronizers see a falling edge before the first clock
@@ -104,9 +105,25 @@
 On the flit side, flit_tlp_ready and flit_dlp_ready must be 0 during a flit
 reset, and flit_dlp_full must be 1 exactly when 128 sequenced FLITs are
 outstanding. APB accesses must complete without wait states outside an APB
-reset, with apb_pslverr for illegal values, STATUS writes and other
-offsets, and STATUS must match the lanes, the replay state and the sticky
-error bits that the bench expects.
+reset, with apb_pslverr for illegal values, STATUS writes with a bit set
+outside 10:9 and other offsets, and STATUS must match the lanes, the replay
+state and the sticky error bits that the bench expects.
+
+A clear of STATUS bits 9 and 10 is judged by a read whose setup phase ends a
+fixed number of apb_clk cycles after the access phase of the write. A
+cleared bit must read 0 at 11 cycles, or at 14 when the write can have found
+another clear in transfer, unless an error event came after the clear.
+While an ACK outside the window arrives in every flit_clk cycle, the bit
+stays set in the flit domain through every clear, so ACKNAK_ERROR must never
+read 0. A bit must also read 1 again once error events go on after its
+clear. After a flit reset that interrupts a clear, an ACK error made after
+the reset must stay set, because the clear is dropped. An APB reset 0.2 ns
+after the access phase comes before any request can have passed a
+synchronizer, so that clear must be dropped. From 3 cycles after the access
+phase on the flit domain has seen the request, so the clear must have been
+applied, and in between the two bits of a clear of both must agree. A clear
+that waits behind another when an APB reset falls, and an APB reset with no
+clear written, must leave the bits set.
 
 Every failed check prints the reason, ``BENCH FAIL`` and calls ``$error``.
 A watchdog ends a run that hangs. The last line of a passing run is
@@ -132,10 +149,11 @@
 +test=config +seed=8                         R2           0.4
 +test=wraps +seed=9                          R9           0.1
 +test=test_mode +seed=10                                  0.1
++test=clear +seed=11                                      0.6
 ============================================ ============ =======
 
 Run times are wall-clock seconds for the RTL in Verilator 5.046 on one
-thread, without the build, about 1.8 s for all eleven runs. The runs check
+thread, without the build, about 2.5 s for all twelve runs. The runs check
 the following.
 
 workload
@@ -208,6 +226,24 @@
    The clock controllers, the APB test clock mux and the reset bypass, seen
    at the ports. See below.
 
+clear
+   The write-one-to-clear of SEQ_ERROR and ACKNAK_ERROR. Before most steps a
+   sequence gap and an ACK outside the window set both bits. Each bit alone
+   and both are cleared, each after a write of 0 that must clear nothing.
+   Writes with each bit outside 10:9 set, and one of all ones, must give
+   apb_pslverr and leave both bits set. A second clear follows a first one
+   after 0 to 7 cycles, and three clears follow one another with no gap.
+   Forty clears meet an ACK outside the window in every flit_clk cycle, and
+   six meet a wrong number on every sequenced transfer. Flit resets fall in
+   the access phase of a clear and up to 3 cycles after it, lane resets up to
+   2 cycles after it, and APB resets in each of the six cycles after it, each
+   followed by a clear that must work. An APB reset comes with no clear
+   written, and one just after a clear that waits behind another. Last, a
+   clear is written in the first access after a flit reset, while the
+   configuration resend is under way (the resent REPLAY_TIMEOUT is then
+   measured), and one during a 100-FLIT replay at x4, which must run to its
+   end with REPLAY_ACTIVE still 1 after the clear.
+
 The collision runs can only compare outcomes at the ports. Both an ACK that
 makes progress and a NAK must beat a timer expiry in the same cycle, so a
 NAK may not lose where an ACK one cycle later than it still wins, and a NAK
@@ -277,9 +313,13 @@
                                       values, not x4
 shift mode, 20 scan_clk cycles        every port changes only at a scan_clk
                                       edge, and the lane words change
-resets with scan_clk edges            flit_dlp_full, which was 1 with a full
-                                      window, is 0 when the flit reset ends,
-                                      apb_pready is 0 and the lanes are idle
+resets with scan_clk edges (4)        apb_pready is 0 after the first edge,
+                                      the lanes are idle and zero after the
+                                      last
+flit reset ended and asserted again   when it ends, flit_dlp_full, which was 1
+between edges                         with a full window, is 0 and both ready
+                                      outputs are 1, and 10 ns after it is
+                                      asserted again both ready outputs are 0
 ===================================== =========================================
 
 The session then ends with a capture request, the resets stay asserted into
@@ -289,8 +329,9 @@
 On a netlist with scan chains, shift mode moves the chains instead of the
 functional state. When scan_out changes in shift mode the run takes that as
 the evidence of shift clocking and skips the reset values at the ports,
-which only the RTL can give there, and prints that it did so. The capture
-part behaves the same on both.
+which only the RTL can give there, and prints that it did so. The fall of
+the ready outputs is checked on both, since they follow the port reset
+without a clock. The capture part behaves the same on both.
 
 Not covered
 -----------
@@ -307,7 +348,26 @@
 the bench does not see the macros' read address. It checks lane alignment
 through the shared framing, SKP agreement and the CRC of every FLIT. The
 FIFO pointer code of R9 is seen only through its effect, a lost, repeated
-or split FLIT.
+or split FLIT. In func mode the ready outputs are checked from the second
+falling flit_clk edge of a flit reset, so a ready that falls one edge late
+is seen only in shift mode.
+
+The flit_clk edge at which a clear is applied cannot be seen at the ports,
+and the interface bounds its latency only from above. A clear that wins over
+an error event in its own cycle therefore gives the same reads as a clear
+that wins nothing and lands one cycle earlier, so the rule that the event
+wins is not checked. The error flood would show it only if a status snapshot
+were taken in the cycle after the clear. In the RTL a snapshot and a clear
+both start from an apb_clk edge and pass synchronizers of equal depth, so
+they reach the flit domain at the same flit_clk edge or at least nine cycles
+apart, and a copy of the RTL in which the clear wins passes the clear run. A
+clear that a flit reset interrupts and that is applied within the first few
+flit_clk cycles after the reset cannot be told from a dropped one either,
+since the reset has cleared both bits and no ACK or transfer is taken that
+early. The latency checks read at the bounds of the interface (11 and 14
+cycles), and the RTL clears within 8 and 10, so a slower crossing is caught
+there only once it uses up that slack. The APB reset 3 cycles after a clear
+catches a crossing that takes longer than 3 cycles.
 
 Checks seen to fail
 -------------------
@@ -333,6 +393,21 @@
 apb_pready, first edge   apb_pready follows a registered    test_mode ``apb_pready is not 0 after the first scan_clk
                          copy of the reset                            edge of an APB reset in test mode``
                          (apb_pready_late)
+apb_pready, shift mode   apb_pready has its reset held off  test_mode ``apb_pready is not 0 after the first scan_clk
+                         while scan_en is 1                           edge of an APB reset in shift mode``
+                         (apb_pready_shift_reset)
+flit_tlp_ready, no edge  the TLP skid buffer has its reset  test_mode ``flit_tlp_ready is not 0 in a flit reset in
+                         held off while scan_en is 1                  shift mode before any scan_clk edge``
+                         (tlp_ready_shift_reset)
+flit_dlp_ready, no edge  the DLP skid buffer has its reset  test_mode ``flit_dlp_ready is not 0 in a flit reset in
+                         held off while scan_en is 1                  shift mode before any scan_clk edge``
+                         (dlp_ready_shift_reset)
+flit_tlp_ready, release  the TLP skid buffer takes a        test_mode ``flit_tlp_ready is 0 after a flit reset with
+                         registered copy of the reset                 scan_clk edges in shift mode``
+                         (tlp_ready_late)
+flit_dlp_ready, release  the DLP skid buffer takes a        test_mode ``flit_dlp_ready is 0 after a flit reset with
+                         registered copy of the reset                 scan_clk edges in shift mode``
+                         (dlp_ready_late)
 TLP input, four beats    the skid buffers never use their   test_mode ``the TLP input took 3 beats without a DLP
                          spare entry (tlp_skid_no_spare)              transfer``
 lanes idle until resend  the configuration receivers have   test_mode ``lanes left idle at capture request 8 after
@@ -352,6 +427,64 @@
 
 The runs are ``+test=test_mode +seed=10`` and ``+test=config +seed=8``.
 
+The faults of the STATUS clear are caught by ``+test=clear +seed=11``:
+
+======================== ================================== ==============================================
+check                    fault (patch)                      first error
+======================== ================================== ==============================================
+write rule               every STATUS write is accepted     ``STATUS write of 00000601 completed with
+                         (clear_no_pslverr)                 apb_pslverr 0``
+write of 0               every accepted STATUS write clears ``STATUS.SEQ_ERROR reads 0 11 apb_clk cycles
+                         both bits (clear_any_write)        after a STATUS write of 0``
+each bit alone           ACKNAK_ERROR is cleared by bit 9   ``STATUS.ACKNAK_ERROR reads 0 11 apb_clk
+                         (clear_bit10_ignored)              cycles after a clear of 00000200``
+11-cycle bound           the request toggles four cycles    ``STATUS.SEQ_ERROR reads 1 11 apb_clk cycles
+                         late (clear_launch_late)           after a clear of 00000600``
+writes with apb_pslverr  a write with apb_pslverr still     ``STATUS.SEQ_ERROR reads 0 11 apb_clk cycles
+                         clears (clear_error_write_clears)  after STATUS writes with a bit set outside
+                                                            10:9``
+clear in transfer        bits written during a transfer are ``STATUS.ACKNAK_ERROR reads 1 14 apb_clk
+                         dropped (clear_busy_drops)         cycles after a clear of 00000400 written 0
+                                                            cycles after a clear of 00000200``
+waiting bits merged      a later write replaces the waiting ``STATUS.ACKNAK_ERROR reads 1 14 apb_clk
+                         bits (clear_waiting_replaced)      cycles after the last of three clears in a
+                                                            row``
+ACK error flood          the APB side clears its own copy   ``STATUS.ACKNAK_ERROR reads 0 after a clear
+                         of the bits (clear_status_copy)    while ACK errors arrive in every flit_clk
+                                                            cycle``
+set again after a clear  the bench stops the wrong numbers  ``STATUS.SEQ_ERROR reads 0 13 apb_clk cycles
+                         (clear_sequence_flood_off)         after a clear while sequence errors kept
+                                                            arriving``
+flit reset, bits         the sticky sequence error has no   ``STATUS.SEQ_ERROR reads 1 after a flit reset
+                         reset (clear_seq_error_no_reset)   in the access phase of a clear, with an ACK
+                                                            error after the reset``
+flit reset, dropped      the receiver holds a request from  ``STATUS.ACKNAK_ERROR reads 0 after a flit
+                         the flit reset until the resend    reset in the access phase of a clear, with an
+                         lands (clear_held_until_resend)    ACK error after the reset``
+lane reset               the clear receiver is reset by the ``STATUS.SEQ_ERROR reads 1 11 apb_clk cycles
+                         lane reset                         after a clear with a lane reset in the access
+                         (clear_receiver_lane_reset)        phase of a clear``
+APB reset, no clear      the receiver takes the toggle      ``STATUS.SEQ_ERROR reads 0 after an APB reset
+                         realignment as a clear             with no clear written``
+                         (clear_receiver_apb_reset)
+APB reset, dropped       the sender keeps its request and   ``STATUS.ACKNAK_ERROR and SEQ_ERROR read 00
+                         launch through an APB reset        after an APB reset 0 apb_clk cycles after the
+                         (clear_sender_no_reset)            access phase of a clear of both``
+APB reset, applied       the request toggles two cycles     ``STATUS.ACKNAK_ERROR and SEQ_ERROR read 11
+                         late (clear_launch_late_two)       after an APB reset 3 apb_clk cycles after the
+                                                            access phase of a clear of both``
+APB reset, waiting       the waiting bits have no reset     ``STATUS.ACKNAK_ERROR reads 0 after an APB
+                         (clear_pending_no_reset)           reset that came before the clear of it could
+                                                            cross``
+replay runs on           a clear of ACKNAK_ERROR ends a     ``a clear stopped a 100-FLIT replay:
+                         replay (clear_ends_replay)         REPLAY_ACTIVE 0 11 apb_clk cycles after it,
+                                                            100 FLITs replayed``
+======================== ================================== ==============================================
+
+A copy of the RTL in which a clear of ACKNAK_ERROR wins over an ACK outside
+the window in the same cycle passes every run (see Not covered), so it has
+no patch here.
+
 Two checks had to be strengthened before any fault reached them. The lanes
 were checked for idle once, after the first capture request of the resend.
 A transfer that lands needs at least eight more lane_clk cycles before the
@@ -364,12 +497,20 @@
 framing failed on a CRC first. The guard now fails on the first word of SKP
 symbols alone on every active lane.
 
-Of the reset values in shift mode, only the lanes were seen to fail. The
-ready outputs fall with the port reset through the reset bypass without a
-clock, and apb_pready is clocked through the APB clock mux rather than a
-controller, so no fault of the shift clocking reaches them. A fault in
-their own reset would meet the reset checks of the functional part of the
-run first. That was not tried.
+The reset values of the ready outputs and of apb_pready in shift mode were
+at first checked once, after the fourth scan_clk edge of the resets, with
+one line for both ready outputs. That check could not tell the two ready
+outputs apart, and a skid buffer that takes a registered copy of the reset
+passed it, since its ready has fallen by the fourth edge. apb_pready is now
+checked at the first edge, where its register falls, and each ready output
+on its own. The shift part starts with a full window and the TLP input
+filled behind it, so flit_tlp_ready is already 0 when the resets are
+asserted. The fall of the ready outputs is therefore checked when the flit
+reset is asserted again after it has ended between edges, where both are 1.
+A skid buffer whose ready drops its reset term fails the link agent's reset
+check (``flit_tlp_ready or flit_dlp_ready is 1 during a flit reset``) in
+the power-on reset of the same run, before shift mode, so it has no patch
+of its own.
 
 Mutants
 -------
@@ -380,7 +521,13 @@
 caught now, and two change nothing at the ports. With the bench as it
 stands, ``signoff run signoff/txls.toml --only mutants,coverage`` caught 30
 of the 30 drawn mutants and 18 of the 20 control mutants, and gave 99.3% of
-the lines and 99.1% of the branches.
+the lines and 99.1% of the branches. On the RTL of release 1.1, with the
+clear run, ``signoff run signoff/txls_eco.toml --only
+lock,design,bench,mutants,coverage`` gave the same counts and coverage. The
+two control survivors are the last two described below. Two of the drawn
+mutants lie in the clear handshake (the sender's launch stuck at 0 and the
+receiver's synchronized request stuck at 0), and only the clear run catches
+them.
 
 The flit configuration receiver with its acknowledge inverted in the load
 condition (rtl/config_receiver.sv, u_apb_regs.u_flit_receiver) copies the
diff -ruN a/tb/txls_tb.sv b/tb/txls_tb.sv
--- a/tb/txls_tb.sv	2026-12-24 17:20:46.875976194 +0000
+++ b/tb/txls_tb.sv	2026-12-24 17:20:46.884083753 +0000
@@ -9,6 +9,9 @@
   localparam logic [7:0] SkpInterval = 8'h04;
   localparam logic [7:0] ReplayTimeout = 8'h08;
   localparam logic [7:0] Status = 8'h0C;
+  localparam logic [31:0] SeqError = 32'h200;
+  localparam logic [31:0] AcknakError = 32'h400;
+  localparam logic [31:0] ErrorBits = SeqError | AcknakError;
 
   real lane_period = 0.625;
   real flit_period = 1.0;
@@ -285,6 +288,7 @@
       LinkWidth: return value inside {1, 2, 4, 8, 16};
       SkpInterval: return value >= 16 && value <= 4095;
       ReplayTimeout: return value >= 16 && value <= 65535;
+      Status: return (value & ~ErrorBits) == 0;
       default: return 0;
     endcase
   endfunction
@@ -312,8 +316,8 @@
     if (value !== expected) board.fail($sformatf("register %h reads %0d, expected %0d", address, value, expected));
   endtask
 
-  task automatic read_status(output logic [31:0] value);
-    apb_read(Status, value);
+  task automatic read_status(output logic [31:0] value, input bit at_once = 0);
+    apb_read(Status, value, at_once);
     if (value[31:11] != 0 || value[7:5] != 0) board.fail($sformatf("STATUS unused bits set: %h", value));
   endtask
 
@@ -1176,6 +1180,8 @@
     apb_write(ReplayTimeout, 15);
     apb_write(ReplayTimeout, 65536);
     apb_write(Status, 1);
+    apb_write(Status, ErrorBits | 32'h100);
+    apb_write(Status, ErrorBits);
     apb_write(8'h10, 5);
     apb_write(8'h01, 5);
     check_register(LinkWidth, 16);
@@ -1213,6 +1219,312 @@
     check_status(8, 0);
   endtask
 
+  // STATUS clear
+
+  // error events in every flit_clk cycle (an ACK outside the window) or on every sequenced transfer (a wrong number)
+  bit acknak_flood = 0;
+  bit sequence_flood = 0;
+
+  always @(negedge flit_clk) begin
+    if (board != null && acknak_flood)
+      while (board.manual.size() < 2) manual_raw(0, 10'(board.seq_of(board.acked + 300)));
+    if (board != null && sequence_flood && board.sequence_offset == 0) board.sequence_offset = 3;
+  end
+
+  // a STATUS write completes with apb_pslverr exactly when it sets a bit outside 10:9
+  task automatic clear_write(logic [31:0] bits, bit at_once = 0);
+    logic [31:0] read_data;
+    logic error;
+    apb_access(1, Status, bits, read_data, error, at_once);
+    if (error !== ((bits & ~ErrorBits) != 0))
+      board.fail($sformatf("STATUS write of %h completed with apb_pslverr %b", bits, error));
+  endtask
+
+  // Called at the falling apb_clk edge where a write returned, so that the read's setup phase ends
+  // the given number of apb_clk cycles after the write's access phase.
+  task automatic read_status_after(int cycles, output logic [31:0] value);
+    repeat (cycles - 1) @(negedge apb_clk);
+    read_status(value, 1);
+  endtask
+
+  task automatic check_errors(logic [31:0] value, bit seq_error, bit acknak_error, string when);
+    if (value[9] !== seq_error) board.fail($sformatf("STATUS.SEQ_ERROR reads %b %s", value[9], when));
+    if (value[10] !== acknak_error) board.fail($sformatf("STATUS.ACKNAK_ERROR reads %b %s", value[10], when));
+  endtask
+
+  function automatic string when_reset(int k);
+    return k < 0 ? "in the access phase of a clear" : $sformatf("%0d apb_clk cycles after the access phase of a clear", k);
+  endfunction
+
+  task automatic acknak_error_event();
+    board.ack_mode = AckManual;
+    manual_raw(0, 10'(board.seq_of(board.acked + 300)));
+    wait_manual_sent();
+    board.ack_mode = AckAuto;
+  endtask
+
+  // both sticky errors set and seen in STATUS
+  task automatic make_errors();
+    board.sequence_offset = 3;
+    traffic(0, 0, 0);
+    run_made(board.made + 3);
+    settle();
+    acknak_error_event();
+    check_status(board.lane_width, 0);
+  endtask
+
+  task automatic wait_status_after_apb_reset();
+    while (apb_pready !== 1) @(negedge apb_clk);
+    repeat (8) @(negedge apb_clk);
+  endtask
+
+  task automatic test_clear();
+    logic [31:0] value;
+    int last;
+    int baseline;
+    bit seen;
+
+    traffic(10, 5, 5);
+    run_flits(60);
+    settle();
+
+    // nothing set
+    clear_write(0);
+    clear_write(ErrorBits);
+    check_status(16, 0);
+
+    // each bit alone and both, read at the bound of 11 apb_clk cycles, after a write of 0 that clears nothing
+    for (int i = 0; i < 6; i++) begin
+      logic [31:0] bits = i % 3 == 0 ? SeqError : i % 3 == 1 ? AcknakError : ErrorBits;
+      make_errors();
+      clear_write(0);
+      read_status_after(11, value);
+      check_errors(value, 1, 1, "11 apb_clk cycles after a STATUS write of 0");
+      clear_write(bits);
+      read_status_after(11, value);
+      check_errors(value, !bits[9], !bits[10], $sformatf("11 apb_clk cycles after a clear of %h", bits));
+      board.errors_cleared(bits);
+      read_status(value);
+      check_errors(value, !bits[9], !bits[10], $sformatf("on the second read after a clear of %h", bits));
+    end
+
+    // any bit outside 10:9 gives apb_pslverr and clears nothing
+    make_errors();
+    for (int index = 0; index < 32; index++)
+      if (index != 9 && index != 10) clear_write((32'h1 << index) | ErrorBits, 1);
+    clear_write('1, 1);
+    read_status_after(11, value);
+    check_errors(value, 1, 1, "11 apb_clk cycles after STATUS writes with a bit set outside 10:9");
+    if (value[4:0] != 16 || value[8] != 0) board.fail($sformatf("STATUS reads %h after writes with apb_pslverr", value));
+
+    // a clear written while another is in transfer, read at the bound of 14 apb_clk cycles
+    for (int gap = 0; gap < 8; gap++) begin
+      logic [31:0] first = gap % 2 == 0 ? SeqError : AcknakError;
+      make_errors();
+      clear_write(first);
+      repeat (gap) @(negedge apb_clk);
+      clear_write(first ^ ErrorBits, 1);
+      read_status_after(14, value);
+      check_errors(value, 0, 0, $sformatf("14 apb_clk cycles after a clear of %h written %0d cycles after a clear of %h",
+                                          first ^ ErrorBits, gap, first));
+      board.errors_cleared(ErrorBits);
+    end
+
+    // three in a row, so that two wait together
+    make_errors();
+    clear_write(SeqError);
+    clear_write(AcknakError, 1);
+    clear_write(SeqError, 1);
+    read_status_after(14, value);
+    check_errors(value, 0, 0, "14 apb_clk cycles after the last of three clears in a row");
+    board.errors_cleared(ErrorBits);
+
+    // an ACK outside the window in every flit_clk cycle, so that the bit never clears in the flit domain
+    board.ack_mode = AckManual;
+    acknak_flood = 1;
+    repeat (10) @(negedge apb_clk);
+    read_status(value);
+    check_errors(value, 0, 1, "while ACK errors arrive in every flit_clk cycle");
+    for (int trial = 0; trial < 40; trial++) begin
+      repeat (board.range(0, 3)) @(negedge apb_clk);
+      clear_write(trial % 2 == 0 ? ErrorBits : AcknakError);
+      for (int poll = 0; poll < 6; poll++) begin
+        read_status(value, 1);
+        if (value[10] !== 1) board.fail("STATUS.ACKNAK_ERROR reads 0 after a clear while ACK errors arrive in every flit_clk cycle");
+      end
+    end
+    acknak_flood = 0;
+    wait_manual_sent();
+    board.ack_mode = AckAuto;
+    clear_write(ErrorBits);
+    read_status_after(11, value);
+    check_errors(value, 0, 0, "11 apb_clk cycles after a clear once the ACK errors stopped");
+    board.errors_cleared(ErrorBits);
+
+    // a wrong number on every sequenced transfer, so that the bit is set again after each clear
+    sequence_flood = 1;
+    traffic(0, 0, 0);
+    run_flits(20);
+    for (int trial = 0; trial < 6; trial++) begin
+      clear_write(SeqError);
+      read_status_after(13, value);
+      if (value[9] !== 1)
+        board.fail("STATUS.SEQ_ERROR reads 0 13 apb_clk cycles after a clear while sequence errors kept arriving");
+    end
+    sequence_flood = 0;
+    board.sequence_offset = 0;
+    settle();
+    clear_write(SeqError);
+    read_status_after(11, value);
+    check_errors(value, 0, 0, "11 apb_clk cycles after a clear once the sequence errors stopped");
+    board.errors_cleared(SeqError);
+
+    // a flit reset from the access phase of a clear to 3 cycles after it: the clear is dropped and the reset clears both bits
+    for (int k = -1; k < 4; k++) begin
+      make_errors();
+      fork
+        clear_write(ErrorBits);
+        begin
+          @(negedge apb_clk);
+          repeat (k + 2) @(posedge apb_clk);
+          random_delay(9);
+          flit_reset(64ns);
+        end
+      join
+      board.ack_mode = AckManual;
+      manual_raw(0, 10'(board.seq_of(board.acked + 300)));
+      wait_manual_sent();
+      board.ack_mode = AckAuto;
+      repeat (20) @(negedge apb_clk);
+      read_status(value);
+      check_errors(value, 0, 1, $sformatf("after a flit reset %s, with an ACK error after the reset", when_reset(k)));
+      clear_write(AcknakError, 1);
+      read_status_after(11, value);
+      check_errors(value, 0, 0, "11 apb_clk cycles after the first clear that follows a flit reset");
+      board.errors_cleared(AcknakError);
+    end
+
+    // a lane reset from the access phase of a clear to 2 cycles after it: the clear is applied as without it
+    for (int k = -1; k < 3; k++) begin
+      make_errors();
+      fork
+        begin
+          clear_write(ErrorBits);
+          read_status_after(11, value);
+        end
+        begin
+          @(negedge apb_clk);
+          repeat (k + 2) @(posedge apb_clk);
+          random_delay(9);
+          lane_reset(32ns);
+        end
+      join
+      check_errors(value, 0, 0, $sformatf("11 apb_clk cycles after a clear with a lane reset %s", when_reset(k)));
+      board.errors_cleared(ErrorBits);
+      wait_active();
+    end
+
+    // no clear comes from an APB reset itself
+    make_errors();
+    apb_reset(40ns);
+    wait_status_after_apb_reset();
+    read_status(value);
+    check_errors(value, 1, 1, "after an APB reset with no clear written");
+
+    // An APB reset in each of six cycles after a clear. At 0.2 ns after the access phase no request can have
+    // crossed its synchronizer, so the clear is dropped, and from 3 cycles on the flit domain has seen it.
+    for (int k = 0; k < 6; k++) begin
+      make_errors();
+      fork
+        clear_write(ErrorBits);
+        begin
+          @(negedge apb_clk);
+          repeat (k + 2) @(posedge apb_clk);
+          if (k == 0 || k == 3) begin
+            #(0.2ns);
+          end else begin
+            #(1ns);
+            random_delay(8);
+          end
+          apb_reset(40ns);
+        end
+      join
+      wait_status_after_apb_reset();
+      read_status(value);
+      if (value[9] !== value[10] || (k == 0 && value[9] !== 1) || (k >= 3 && value[9] !== 0))
+        board.fail($sformatf("STATUS.ACKNAK_ERROR and SEQ_ERROR read %b%b after an APB reset %s of both",
+                             value[10], value[9], when_reset(k)));
+      if (value[9] === 0) board.errors_cleared(ErrorBits);
+      acknak_error_event();
+      clear_write(ErrorBits);
+      read_status_after(11, value);
+      check_errors(value, 0, 0, "11 apb_clk cycles after the first clear that follows an APB reset");
+      board.errors_cleared(ErrorBits);
+    end
+
+    // a clear written behind another, with an APB reset just after its access phase, before its request can cross
+    make_errors();
+    clear_write(SeqError);
+    fork
+      clear_write(AcknakError, 1);
+      begin
+        repeat (2) @(posedge apb_clk);
+        #(0.2ns);
+        apb_reset(40ns);
+      end
+    join
+    wait_status_after_apb_reset();
+    read_status(value);
+    if (value[10] !== 1)
+      board.fail("STATUS.ACKNAK_ERROR reads 0 after an APB reset that came before the clear of it could cross");
+    if (value[9] === 0) board.errors_cleared(SeqError);
+
+    // a clear in the first access after a flit reset, while the configuration resend is under way
+    apb_write(ReplayTimeout, 300);
+    flit_reset(64ns);
+    board.ack_mode = AckManual;
+    manual_raw(0, 10'(board.seq_of(board.acked + 300)));
+    clear_write(AcknakError);
+    read_status_after(11, value);
+    check_errors(value, 0, 0, "11 apb_clk cycles after a clear written in the first access after a flit reset");
+    board.errors_cleared(AcknakError);
+    board.ack_mode = AckAuto;
+    measure_timeout(300);
+
+    // a clear during a 100-FLIT replay at x4: the replay runs on and REPLAY_ACTIVE is not writable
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
+    if (!seen) board.fail("STATUS.REPLAY_ACTIVE never read 1 during a 100-FLIT replay at x4");
+    clear_write(ErrorBits | 32'h100, 1);
+    clear_write(ErrorBits, 1);
+    read_status_after(11, value);
+    check_errors(value, 0, 0, "11 apb_clk cycles after a clear during a replay");
+    board.errors_cleared(ErrorBits);
+    for (int i = 0; i < 3000 && board.duplicates < baseline + 100; i++) flit_cycles(1);
+    if (value[8] !== 1 || board.duplicates < baseline + 100)
+      board.fail($sformatf("a clear stopped a 100-FLIT replay: REPLAY_ACTIVE %b 11 apb_clk cycles after it, %0d FLITs replayed",
+                           value[8], board.duplicates - baseline));
+    manual(0, last);
+    wait_manual_sent();
+    settle();
+    check_status(4, 0);
+  endtask
+
   // test session helpers
 
   task automatic stop_scan();
@@ -1538,7 +1850,9 @@
     flit_rst_n = 0;
     apb_rst_n = 0;
     #(30ns);
-    scan_pulses(4);
+    scan_pulses(1);
+    if (!chains_moved && apb_pready !== 0) board.fail("apb_pready is not 0 after the first scan_clk edge of an APB reset in shift mode");
+    scan_pulses(3);
     shift_watch = 0;
     if (off_edge_changes != 0) board.fail($sformatf("%0d output changes between scan_clk edges in shift mode", off_edge_changes));
 
@@ -1546,20 +1860,26 @@
     if (chains_moved) begin
       $display("%t shift mode seen at the scan chain outputs", $realtime);
     end else begin
-      if (flit_tlp_ready !== 0 || flit_dlp_ready !== 0) board.fail("ready outputs are not 0 after scan_clk edges of a flit reset in shift mode");
-      if (apb_pready !== 0) board.fail("apb_pready is not 0 after scan_clk edges of an APB reset in shift mode");
       if (lane_tx_idle !== '1 || lane_tx_data !== '0) board.fail("lanes not idle and zero after scan_clk edges of a lane reset in shift mode");
     end
 
-    // the scan_clk edges reset the flit registers, so the window is empty when the flit reset ends between edges
+    // the scan_clk edges reset the flit registers, so the window and the input are empty when the flit reset ends between edges
     flit_rst_n = 1;
     board.flit_reset_release();
     #(20ns);
     if (!chains_moved && flit_dlp_full !== 0)
       board.fail("flit_dlp_full is 1 after a flit reset with scan_clk edges in shift mode");
+    if (!chains_moved && flit_tlp_ready !== 1)
+      board.fail("flit_tlp_ready is 0 after a flit reset with scan_clk edges in shift mode");
+    if (!chains_moved && flit_dlp_ready !== 1)
+      board.fail("flit_dlp_ready is 0 after a flit reset with scan_clk edges in shift mode");
+
+    // the ready outputs fall with the port reset, without a clock edge
     board.flit_reset_assert();
     flit_rst_n = 0;
     #(10ns);
+    if (flit_tlp_ready !== 0) board.fail("flit_tlp_ready is not 0 in a flit reset in shift mode before any scan_clk edge");
+    if (flit_dlp_ready !== 0) board.fail("flit_dlp_ready is not 0 in a flit reset in shift mode before any scan_clk edge");
 
     // a last capture request, then functional mode with the resets still asserted
     scan_en = 0;
@@ -1610,6 +1930,8 @@
     apb_phase = apb_period * (board.random32() % 1000) / 1000.0;
     if (test != "workload") begin
       drift = board.range(-300, 300) * 1.0e-6;
+      // the clear run sweeps the phase between flit_clk and apb_clk as fast as the tolerance allows
+      if (test == "clear") drift = drift < 0 ? -300.0e-6 : 300.0e-6;
       flit_period = flit_period * (1.0 + drift);
       apb_period = apb_period * (1.0 - drift);
     end
@@ -1617,6 +1939,7 @@
       "workload": limit = 12us;
       "widths": limit = 30us;
       "fifo": limit = 30us;
+      "clear": limit = 60us;
       default: limit = 25us;
     endcase
     $display("%t %s: seed %0d, lane_clk %0.4f ns, flit_clk %0.6f ns, apb_clk %0.5f ns",
@@ -1668,6 +1991,7 @@
       "config": test_config();
       "wraps": test_wraps();
       "test_mode": test_test_mode();
+      "clear": test_clear();
       default: board.fail($sformatf("unknown test %s", test));
     endcase
 
diff -ruN a/tb/txls_tb_pkg.sv b/tb/txls_tb_pkg.sv
--- a/tb/txls_tb_pkg.sv	2026-12-24 17:20:46.876064931 +0000
+++ b/tb/txls_tb_pkg.sv	2026-12-24 17:20:46.884016687 +0000
@@ -406,6 +406,12 @@
       if (events.size() > 64) void'(events.pop_front());
     endfunction
 
+    // a clear seen to land, with no error event after it
+    function void errors_cleared(logic [31:0] bits);
+      if (bits[9]) expect_seq_error = 0;
+      if (bits[10]) expect_acknak_error = 0;
+    endfunction
+
     function void register_written(int address, int value, realtime t);
       case (address)
         'h00: begin
