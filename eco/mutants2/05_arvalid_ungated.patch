--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -182,7 +182,7 @@
   // out; the pin covers it at the fall and the second stage at the rise. The second stage
   // and the late register overlap for any pulse that the synchronizer takes at two edges.
   assign l2_open = rst_n & core_rst_sync_n & core_rst_late_n;
-  assign m_axi_arvalid = l2_arvalid & l2_open;
+  assign m_axi_arvalid = l2_arvalid;
   assign m_axi_awvalid = l2_awvalid & l2_open;
   assign m_axi_wvalid = l2_wvalid & l2_open;
 
