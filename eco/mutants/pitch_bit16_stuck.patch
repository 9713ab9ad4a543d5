diff -ru a/rtl/pls_regs.sv b/rtl/pls_regs.sv
--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -207,7 +207,7 @@
         ADDR_TILE_CTRL: tile_ctrl <= write_data[13:1];
         ADDR_TILE_BASE_LO: job_base[31:4] <= write_data[31:4];
         ADDR_TILE_BASE_HI: job_base[39:32] <= write_data[7:0];
-        ADDR_TILE_PITCH: job_pitch <= write_data[19:4];
+        ADDR_TILE_PITCH: job_pitch <= {write_data[19:17], 1'b0, write_data[15:4]};
         default: begin
           desc_fmt[write_index] <= write_data[3:0];
           desc_chan[write_index] <= write_data[5:4];
