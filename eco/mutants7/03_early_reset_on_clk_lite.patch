--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -221,7 +221,7 @@
   // first edge before its own synchronizer has seen axil_rst_n. A second synchronizer on clk,
   // which runs in core reset, resets the register file from the first clk_lite edge on.
   pls_reset_sync u_lite_early_reset (
-    .clk(clk),
+    .clk(clk_lite),
     .rst_pin_n(axil_rst_n),
     .rst_sync_n(lite_early_n)
   );
