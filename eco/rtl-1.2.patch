diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -93,7 +93,10 @@
                            apb_pwdata == 32'd8 || apb_pwdata == 32'd16) && apb_pwdata <= 32'(MAX_LANES);
   assign skp_in_range = apb_pwdata >= 32'd16 && apb_pwdata <= 32'd4095;
   assign timeout_in_range = apb_pwdata >= 32'd16 && apb_pwdata <= 32'd65535;
-  assign clear_only = (apb_pwdata & ~32'h0000_0600) == '0;
+  // The read-only fields ACTIVE_WIDTH [4:0] and REPLAY_ACTIVE [8] are ignored, so
+  // that a value read from STATUS can be written back; the unused bits [7:5]
+  // and [31:11] must be 0.
+  assign clear_only = (apb_pwdata & 32'hFFFF_F8E0) == '0;
 
   always_comb begin
     offset_known = 1'b1;
