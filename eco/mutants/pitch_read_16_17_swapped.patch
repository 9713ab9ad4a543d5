diff -ru a/rtl/pls_regs.sv b/rtl/pls_regs.sv
--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -261,7 +261,7 @@
       ADDR_TILE_CTRL: read_value = {18'h0, tile_ctrl, 1'b0};
       ADDR_TILE_BASE_LO: read_value = {job_base[31:4], 4'h0};
       ADDR_TILE_BASE_HI: read_value = {24'h0, job_base[39:32]};
-      ADDR_TILE_PITCH: read_value = {12'h0, job_pitch, 4'h0};
+      ADDR_TILE_PITCH: read_value = {12'h0, job_pitch[19:18], job_pitch[16], job_pitch[17], job_pitch[15:4], 4'h0};
       default: begin
         read_mapped = read_addr[7:6] == 2'b01 && read_addr[1:0] == 2'b00;
         if (read_mapped)
