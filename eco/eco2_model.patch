diff -ru a/model/pls_model.py b/model/pls_model.py
--- a/model/pls_model.py
+++ b/model/pls_model.py
@@ -52,7 +52,7 @@
 TILE_SIDE = 32
 ADDRESS_SPACE = 1 << 40
 
-ID_VALUE = 0x504C5302
+ID_VALUE = 0x504C5303
 TILE_PITCH_FIELD = 0x000FFFF0
 OKAY = 0
 SLVERR = 2
--- a/tb/pls_tb_ref.sv
+++ b/tb/pls_tb_ref.sv
@@ -574,7 +574,7 @@
   endfunction
 
   // register interface: identity, and the bits of TILE_PITCH that are stored and read back
-  localparam logic [31:0] ID_VALUE = 32'h504C5302;
+  localparam logic [31:0] ID_VALUE = 32'h504C5303;
   localparam logic [31:0] TILE_PITCH_FIELD = 32'h000FFFF0;
 
   // Byte address of surface pixel (x, y). The sum is taken in 40 bits, so a row that
