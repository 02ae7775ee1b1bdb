diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 06:52:09.500309053 +0000
+++ b/design.json	2026-12-24 06:52:18.182452118 +0000
@@ -14,6 +14,8 @@
   "rtl/config_receiver.sv",
   "rtl/status_sender.sv",
   "rtl/status_receiver.sv",
+  "rtl/clear_sender.sv",
+  "rtl/clear_receiver.sv",
   "rtl/apb_regs.sv",
   "rtl/skid_buffer.sv",
   "rtl/dword_packer.sv",
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-24 06:52:09.498820597 +0000
+++ b/rtl/apb_regs.sv	2026-12-24 06:52:18.181215293 +0000
@@ -26,7 +26,9 @@
   output logic [15:0] replay_timeout,
   input  logic        replay_active,
   input  logic        seq_error,
-  input  logic        acknak_error
+  input  logic        acknak_error,
+  output logic        seq_error_clear,
+  output logic        acknak_error_clear
 );
 
   localparam logic [7:0] LINK_WIDTH_OFFSET = 8'h00;
@@ -48,6 +50,7 @@
   logic        width_in_range;
   logic        skp_in_range;
   logic        timeout_in_range;
+  logic        clear_only;
   logic        write_allowed;
   logic        offset_known;
   logic        slave_error;
@@ -76,6 +79,12 @@
   logic        flit_status_load;
   logic [2:0]  flit_status_data;
 
+  logic [1:0]  clear_bits;
+  logic        clear_request;
+  logic        clear_acknowledge;
+  logic        clear_load;
+  logic [1:0]  clear_data;
+
   // access decode
   // a transfer held through reset is decoded at the edge that raises pready
   assign access = apb_psel && (!apb_penable || !apb_pready);
@@ -84,6 +93,7 @@
                            apb_pwdata == 32'd8 || apb_pwdata == 32'd16) && apb_pwdata <= 32'(MAX_LANES);
   assign skp_in_range = apb_pwdata >= 32'd16 && apb_pwdata <= 32'd4095;
   assign timeout_in_range = apb_pwdata >= 32'd16 && apb_pwdata <= 32'd65535;
+  assign clear_only = (apb_pwdata & ~32'h0000_0600) == '0;
 
   always_comb begin
     offset_known = 1'b1;
@@ -103,6 +113,7 @@
         read_value[15:0] = replay_timeout_reg;
       end
       STATUS_OFFSET: begin
+        write_allowed = clear_only;
         read_value[4:0] = status_active_width;
         read_value[10:8] = status_flit;
       end
@@ -116,6 +127,7 @@
   assign write_accepted = access && apb_pwrite && !slave_error;
   assign lane_update = write_accepted && (apb_paddr == LINK_WIDTH_OFFSET || apb_paddr == SKP_INTERVAL_OFFSET);
   assign flit_update = write_accepted && apb_paddr == REPLAY_TIMEOUT_OFFSET;
+  assign clear_bits = (write_accepted && apb_paddr == STATUS_OFFSET) ? apb_pwdata[10:9] : 2'b00;
 
   // response and registers
   always_ff @(posedge apb_gclk) begin
@@ -213,6 +225,30 @@
     end
   end
 
+  // error clears to the flit domain
+  clear_sender #(
+    .WIDTH (2)
+  ) u_clear_sender (
+    .clk         (apb_gclk),
+    .rst         (apb_rst),
+    .clear       (clear_bits),
+    .acknowledge (clear_acknowledge),
+    .request     (clear_request),
+    .data        (clear_data)
+  );
+
+  clear_receiver u_clear_receiver (
+    .clk         (flit_gclk),
+    .rst         (flit_rst),
+    .apb_rst     (apb_rst_in_flit),
+    .request     (clear_request),
+    .acknowledge (clear_acknowledge),
+    .load        (clear_load)
+  );
+
+  assign seq_error_clear = clear_load && clear_data[0];
+  assign acknak_error_clear = clear_load && clear_data[1];
+
   // status from the lane and flit domains
   status_sender #(
     .WIDTH (5)
diff -ruN a/rtl/clear_receiver.sv b/rtl/clear_receiver.sv
--- a/rtl/clear_receiver.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/clear_receiver.sv	2026-12-24 06:52:18.027264620 +0000
@@ -0,0 +1,25 @@
+module clear_receiver (
+  input  logic clk,
+  input  logic rst,
+  input  logic apb_rst,
+  input  logic request,
+  output logic acknowledge,
+  output logic load
+);
+
+  logic request_seen;
+
+  synchronizer u_sync (
+    .clk (clk),
+    .d   (request),
+    .q   (request_seen)
+  );
+
+  // the acknowledge always follows the request, and a clear seen during either reset is dropped
+  assign load = (request_seen != acknowledge) && !rst && !apb_rst;
+
+  always_ff @(posedge clk) begin
+    acknowledge <= request_seen;
+  end
+
+endmodule
diff -ruN a/rtl/clear_sender.sv b/rtl/clear_sender.sv
--- a/rtl/clear_sender.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/clear_sender.sv	2026-12-24 06:52:23.603379755 +0000
@@ -0,0 +1,49 @@
+module clear_sender #(
+  parameter int WIDTH = 2
+) (
+  input  logic             clk,
+  input  logic             rst,
+  input  logic [WIDTH-1:0] clear,
+  input  logic             acknowledge,
+  output logic             request,
+  output logic [WIDTH-1:0] data
+);
+
+  logic             acknowledge_seen;
+  logic             launch;
+  logic             busy;
+  logic             start;
+  logic [WIDTH-1:0] pending;
+
+  synchronizer u_sync (
+    .clk (clk),
+    .d   (acknowledge),
+    .q   (acknowledge_seen)
+  );
+
+  assign busy = launch || (request != acknowledge_seen);
+  assign start = !busy && (pending != '0);
+
+  // bits written while a transfer is out wait for the next one
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      request <= 1'b0;
+      launch <= 1'b0;
+      pending <= '0;
+    end else begin
+      launch <= start;
+      if (launch) begin
+        request <= !request;
+      end
+      pending <= (start ? '0 : pending) | clear;
+    end
+  end
+
+  // bus settles a cycle before the request toggles
+  always_ff @(posedge clk) begin
+    if (start) begin
+      data <= pending;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/flit_assembler.sv b/rtl/flit_assembler.sv
--- a/rtl/flit_assembler.sv	2026-12-24 06:52:09.499356290 +0000
+++ b/rtl/flit_assembler.sv	2026-12-24 06:52:18.181610603 +0000
@@ -16,7 +16,8 @@
   output logic          out_half,
   output logic          out_sequenced,
   output logic [1023:0] out_data,
-  output logic          seq_error
+  output logic          seq_error,
+  input  logic          seq_error_clear
 );
 
   logic          beat_valid;
@@ -112,6 +113,8 @@
       next_seq <= next_seq_after;
       if (emit_second && !unsequenced && dlp_data[9:0] != next_seq) begin
         seq_error <= 1'b1;
+      end else if (seq_error_clear) begin
+        seq_error <= 1'b0;
       end
       flit_dlp_full <= window_count == 10'd128;
     end
diff -ruN a/rtl/replay_buffer.sv b/rtl/replay_buffer.sv
--- a/rtl/replay_buffer.sv	2026-12-24 06:52:09.499710473 +0000
+++ b/rtl/replay_buffer.sv	2026-12-24 06:52:18.182313789 +0000
@@ -17,7 +17,8 @@
   output logic [1023:0] fifo_wr_data,
   input  logic [5:0]    fifo_free_flits,
   output logic          replay_active,
-  output logic          acknak_error
+  output logic          acknak_error,
+  input  logic          acknak_error_clear
 );
 
   logic          new_ready;
@@ -54,7 +55,8 @@
     .fifo_wr_half    (fifo_wr_half),
     .acked_seq       (acked_seq),
     .replay_active   (replay_active),
-    .acknak_error    (acknak_error)
+    .acknak_error       (acknak_error),
+    .acknak_error_clear (acknak_error_clear)
   );
 
   // the pipeline moves when its last half is taken or there is none
diff -ruN a/rtl/replay_control.sv b/rtl/replay_control.sv
--- a/rtl/replay_control.sv	2026-12-24 06:52:09.499757210 +0000
+++ b/rtl/replay_control.sv	2026-12-24 06:52:18.181972490 +0000
@@ -20,7 +20,8 @@
   output logic        fifo_wr_half,
   output logic [9:0]  acked_seq,
   output logic        replay_active,
-  output logic        acknak_error
+  output logic        acknak_error,
+  input  logic        acknak_error_clear
 );
 
   logic        ack_pending;
@@ -123,6 +124,8 @@
       end
       if (ack_pending && !in_window) begin
         acknak_error <= 1'b1;
+      end else if (acknak_error_clear) begin
+        acknak_error <= 1'b0;
       end
 
       if (progress || replay_start || !outstanding) begin
diff -ruN a/rtl/txls.sv b/rtl/txls.sv
--- a/rtl/txls.sv	2026-12-24 06:52:09.500168590 +0000
+++ b/rtl/txls.sv	2026-12-24 06:52:23.605096618 +0000
@@ -55,6 +55,8 @@
   logic          replay_active;
   logic          seq_error;
   logic          acknak_error;
+  logic          seq_error_clear;
+  logic          acknak_error_clear;
 
   logic [9:0]    acked_seq;
   logic          pipe_enable;
@@ -188,8 +190,10 @@
     .apb_rst_in_flit  (apb_rst_in_flit),
     .replay_timeout   (replay_timeout),
     .replay_active    (replay_active),
-    .seq_error        (seq_error),
-    .acknak_error     (acknak_error)
+    .seq_error          (seq_error),
+    .acknak_error       (acknak_error),
+    .seq_error_clear    (seq_error_clear),
+    .acknak_error_clear (acknak_error_clear)
   );
 
   // flit side
@@ -210,8 +214,9 @@
     .out_valid      (assembled_valid),
     .out_half       (assembled_half),
     .out_sequenced  (assembled_sequenced),
-    .out_data       (assembled_data),
-    .seq_error      (seq_error)
+    .out_data        (assembled_data),
+    .seq_error       (seq_error),
+    .seq_error_clear (seq_error_clear)
   );
 
   crc64_gen u_crc (
@@ -265,8 +270,9 @@
     .fifo_wr_half    (fifo_wr_half),
     .fifo_wr_data    (fifo_wr_data),
     .fifo_free_flits (fifo_free_flits),
-    .replay_active   (replay_active),
-    .acknak_error    (acknak_error)
+    .replay_active      (replay_active),
+    .acknak_error       (acknak_error),
+    .acknak_error_clear (acknak_error_clear)
   );
 
   // crossing to the lanes
