diff -ru a/rtl/pls_axi_master.sv b/rtl/pls_axi_master.sv
--- a/rtl/pls_axi_master.sv
+++ b/rtl/pls_axi_master.sv
@@ -154,7 +154,7 @@
     end else begin
       // row addresses wrap at 2^40, as burst addresses do: an address past
       // 2^40 - 1 goes on at address 0
-      next_row <= next_row + {20'd0, row_pitch};
+      next_row <= next_row + {24'd0, row_pitch[11:0]};
     end
   end
 
