--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -150,7 +150,7 @@
     write_refused = 1'b0;
     case (write_addr)
       ADDR_ID,
-      ADDR_STATUS: write_refused = 1'b1;
+      ADDR_STATUS, ADDR_BUF_SEL: write_refused = 1'b1;
       ADDR_BUF_SEL,
       ADDR_TILE_BASE_LO,
       ADDR_TILE_BASE_HI,
