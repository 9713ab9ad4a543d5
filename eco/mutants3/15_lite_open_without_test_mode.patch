--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -219,7 +219,7 @@
   // which axil_rst_n falls until the register file has left reset. Scan test holds them low,
   // so that the pin reaches only its synchronizer there, as before: the tester's path from
   // the pin to these ports would need more hold than the 93 ps of the functional bound allow.
-  assign lite_open = axil_rst_n & lite_rst_n & ~test_mode;
+  assign lite_open = axil_rst_n & lite_rst_n;
   assign s_axil_awready = lite_awready & lite_open;
   assign s_axil_wready = lite_wready & lite_open;
   assign s_axil_arready = lite_arready & lite_open;
