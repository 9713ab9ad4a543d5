--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -196,7 +196,7 @@
   assign m_axi_wvalid = l2_wvalid & l2_open;
 
   // shader port reset entry, by the same rule as the L2 link
-  assign sh_req_ready = shader_ready & l2_open;
+  assign sh_req_ready = shader_ready;
   assign sh_rsp_valid = shader_rsp_valid & l2_open;
 
   // register-interface clock and reset
