--- a/rtl/pls_lite_cross.sv
+++ b/rtl/pls_lite_cross.sv
@@ -57,7 +57,7 @@
     end else if (lite_middle) begin
       done_early <= 1'b0;
       error_early <= 1'b0;
-      done_held <= done_early | job_done | (done_held & ~done_seen);
+      done_held <= done_early | job_done;
       error_held <= error_early | job_error;
       idle_held <= buf_idle;
     end else begin
