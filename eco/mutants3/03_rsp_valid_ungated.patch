--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -197,7 +197,7 @@
 
   // shader port reset entry, by the same rule as the L2 link
   assign sh_req_ready = shader_ready & l2_open;
-  assign sh_rsp_valid = shader_rsp_valid & l2_open;
+  assign sh_rsp_valid = shader_rsp_valid;
 
   // register-interface clock and reset
   pls_clock_div u_clock_div (
