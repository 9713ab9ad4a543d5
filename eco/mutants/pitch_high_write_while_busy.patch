diff -ru a/rtl/pls_regs.sv b/rtl/pls_regs.sv
--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -216,6 +216,8 @@
         end
       endcase
     end
+    if (rst_n && write_fire && write_addr == ADDR_TILE_PITCH && write_strb == 4'hF)
+      job_pitch[19:16] <= write_data[19:16];
   end
 
   // job status
