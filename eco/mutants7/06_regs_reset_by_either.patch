--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -226,7 +226,7 @@
     .rst_sync_n(lite_early_n)
   );
 
-  assign regs_rst_n = lite_rst_n & lite_early_n;
+  assign regs_rst_n = lite_rst_n | lite_early_n;
 
   // register link reset entry: the readies and the slave's valids are low from the cycle in
   // which axil_rst_n falls until the register file has left reset. Scan test holds them low,
