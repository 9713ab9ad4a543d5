--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -224,7 +224,7 @@
   assign s_axil_wready = lite_wready & lite_open;
   assign s_axil_arready = lite_arready & lite_open;
   assign s_axil_rvalid = lite_rvalid & lite_open;
-  assign s_axil_bvalid = lite_bvalid & lite_open;
+  assign s_axil_bvalid = lite_bvalid;
 
   // register file
   pls_regs u_regs (
