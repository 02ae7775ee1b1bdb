--- a/tb/txls_tb.sv
+++ b/tb/txls_tb.sv
@@ -1538,7 +1538,9 @@
     flit_rst_n = 0;
     apb_rst_n = 0;
     #(30ns);
-    scan_pulses(4);
+    scan_pulses(1);
+    if (!chains_moved && apb_pready !== 0) board.fail("apb_pready is not 0 after the first scan_clk edge of an APB reset in shift mode");
+    scan_pulses(3);
     shift_watch = 0;
     if (off_edge_changes != 0) board.fail($sformatf("%0d output changes between scan_clk edges in shift mode", off_edge_changes));
 
@@ -1546,20 +1548,26 @@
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
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -277,9 +277,13 @@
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
@@ -289,8 +293,9 @@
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
@@ -307,7 +312,9 @@
 the bench does not see the macros' read address. It checks lane alignment
 through the shared framing, SKP agreement and the CRC of every FLIT. The
 FIFO pointer code of R9 is seen only through its effect, a lost, repeated
-or split FLIT.
+or split FLIT. In func mode the ready outputs are checked from the second
+falling flit_clk edge of a flit reset, so a ready that falls one edge late
+is seen only in shift mode.
 
 Checks seen to fail
 -------------------
@@ -333,6 +340,21 @@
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
@@ -364,12 +386,20 @@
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
