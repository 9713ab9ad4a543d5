--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -149,8 +149,8 @@
     write_mapped = 1'b1;
     write_refused = 1'b0;
     case (write_addr)
-      ADDR_ID,
-      ADDR_STATUS: write_refused = 1'b1;
+      ADDR_ID: write_refused = 1'b1;
+      ADDR_STATUS: write_refused = 1'b0;
       ADDR_BUF_SEL,
       ADDR_TILE_BASE_LO,
       ADDR_TILE_BASE_HI,
