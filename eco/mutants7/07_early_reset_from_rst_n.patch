--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -222,7 +222,7 @@
   // which runs in core reset, resets the register file from the first clk_lite edge on.
   pls_reset_sync u_lite_early_reset (
     .clk(clk),
-    .rst_pin_n(axil_rst_n),
+    .rst_pin_n(rst_n),
     .rst_sync_n(lite_early_n)
   );
 
