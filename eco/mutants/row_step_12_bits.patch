diff -ru a/rtl/pls_axi_master.sv b/rtl/pls_axi_master.sv
--- a/rtl/pls_axi_master.sv
+++ b/rtl/pls_axi_master.sv
@@ -154,7 +154,7 @@
     end else begin
       // the row address wraps at 2^40, as the burst address does: a job whose last
       // row passes the top of the address space continues at address 0
-      next_row <= next_row + {20'd0, row_pitch};
+      next_row <= next_row + {24'd0, row_pitch[11:0]};
     end
   end
 
