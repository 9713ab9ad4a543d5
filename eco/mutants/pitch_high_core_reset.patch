diff -ru a/rtl/pls_regs.sv b/rtl/pls_regs.sv
--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -199,6 +199,8 @@
       desc_chan <= '0;
       desc_offset <= '0;
       desc_valid <= 16'h0000;
+    end else if (!core_ready) begin
+      job_pitch[19:16] <= 4'h0;
     end else if (write_taken) begin
       case (write_addr)
         ADDR_ID,
