--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -223,7 +223,7 @@
   assign s_axil_awready = lite_awready & lite_open;
   assign s_axil_wready = lite_wready & lite_open;
   assign s_axil_arready = lite_arready & lite_open;
-  assign s_axil_rvalid = lite_rvalid & lite_open;
+  assign s_axil_rvalid = lite_rvalid;
   assign s_axil_bvalid = lite_bvalid & lite_open;
 
   // register file
