diff -ru a/rtl/pls_regs.sv b/rtl/pls_regs.sv
--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -147,8 +147,8 @@
       ADDR_STATUS: write_refused = 1'b0;
       ADDR_BUF_SEL,
       ADDR_TILE_BASE_LO,
-      ADDR_TILE_BASE_HI,
-      ADDR_TILE_PITCH: write_refused = busy;
+      ADDR_TILE_BASE_HI: write_refused = busy;
+      ADDR_TILE_PITCH: write_refused = 1'b0;
       ADDR_TILE_CTRL: write_refused = write_data[0] & ~start_good;
       default: begin
         write_mapped = write_desc;
