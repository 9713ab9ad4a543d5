diff -ru a/rtl/pls_axi_master.sv b/rtl/pls_axi_master.sv
--- a/rtl/pls_axi_master.sv
+++ b/rtl/pls_axi_master.sv
@@ -155,6 +155,7 @@
       // row addresses wrap at 2^40, as burst addresses do: an address past
       // 2^40 - 1 goes on at address 0
       next_row <= next_row + {20'd0, row_pitch};
+      row_pitch[15:12] <= pitch[19:16];
     end
   end
 
