--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -280,13 +280,10 @@
   );
 
   // clk_lite has no edge in core reset, so after power-up the register file may meet its
-  // first edge before its own synchronizer has seen axil_rst_n. A second synchronizer on clk,
-  // which runs in core reset, resets the register file from the first clk_lite edge on.
-  pls_reset_sync u_lite_early_reset (
-    .clk(clk),
-    .rst_pin_n(axil_rst_n),
-    .rst_sync_n(lite_early_n)
-  );
+  // first edge before its own synchronizer has seen axil_rst_n. At this grade the pin is
+  // launched on axil_clk and timed as an input of the link, so the pin itself resets the
+  // register file from the first clk_lite edge on.
+  assign lite_early_n = axil_rst_n;
 
   assign regs_rst_n = lite_rst_n & lite_early_n;
 
