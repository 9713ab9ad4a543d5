--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -184,7 +184,7 @@
   assign l2_open = rst_n & core_rst_sync_n & core_rst_late_n;
   assign m_axi_arvalid = l2_arvalid & l2_open;
   assign m_axi_awvalid = l2_awvalid & l2_open;
-  assign m_axi_wvalid = l2_wvalid & l2_open;
+  assign m_axi_wvalid = l2_wvalid;
 
   // register-interface clock and reset
   pls_clock_div u_clock_div (
