diff -ru a/rtl/pls_tile_engine.sv b/rtl/pls_tile_engine.sv
--- a/rtl/pls_tile_engine.sv
+++ b/rtl/pls_tile_engine.sv
@@ -12,7 +12,7 @@
   input  logic [3:0]   job_surf_fmt,
   input  logic [1:0]   job_surf_chan,
   input  logic [39:4]  job_base,
-  input  logic [19:4]  job_pitch,
+  input  logic [15:4]  job_pitch,
   input  logic [1:0]   buf_idle,
   output logic         job_busy,
   output logic         job_done,
