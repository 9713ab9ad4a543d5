diff -ru a/rtl/pls_regs.sv b/rtl/pls_regs.sv
--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -194,7 +194,7 @@
       buf_sel <= 1'b0;
       tile_ctrl <= 13'h0000;
       job_base <= 36'h0;
-      job_pitch <= 16'h0000;
+      job_pitch <= 16'h1000;
       desc_fmt <= '0;
       desc_chan <= '0;
       desc_offset <= '0;
