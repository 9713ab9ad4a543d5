--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -221,7 +221,7 @@
   // the pin to these ports would need more hold than the 93 ps of the functional bound allow.
   assign lite_open = axil_rst_n & lite_rst_n & ~test_mode;
   assign s_axil_awready = lite_awready & lite_open;
-  assign s_axil_wready = lite_wready & lite_open;
+  assign s_axil_wready = lite_wready;
   assign s_axil_arready = lite_arready & lite_open;
   assign s_axil_rvalid = lite_rvalid & lite_open;
   assign s_axil_bvalid = lite_bvalid & lite_open;
