--- a/rtl/pls_lite_cross.sv
+++ b/rtl/pls_lite_cross.sv
@@ -58,7 +58,7 @@
       done_early <= 1'b0;
       error_early <= 1'b0;
       done_held <= done_early | job_done | (done_held & ~done_seen);
-      error_held <= error_early | job_error | (error_held & ~done_seen);
+      error_held <= error_early | job_error;
       idle_held <= buf_idle;
     end else begin
       done_early <= job_done;
