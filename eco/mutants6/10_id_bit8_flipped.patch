--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -61,7 +61,7 @@
   localparam logic [7:0] ADDR_TILE_BASE_HI = 8'h14;
   localparam logic [7:0] ADDR_TILE_PITCH = 8'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h504C5305;
+  localparam logic [31:0] ID_VALUE = 32'h504C5205;
 
   function automatic logic format_good(input logic [3:0] fmt, input logic [1:0] chan);
     logic packed_format;
