diff -ru a/tb/pls_tb_ref.sv b/tb/pls_tb_ref.sv
--- a/tb/pls_tb_ref.sv
+++ b/tb/pls_tb_ref.sv
@@ -574,7 +574,7 @@
   endfunction
 
   // register interface: identity, and the bits of TILE_PITCH that are stored and read back
-  localparam logic [31:0] ID_VALUE = 32'h504C5303;
+  localparam logic [31:0] ID_VALUE = 32'h504C5304;
   localparam logic [31:0] TILE_PITCH_FIELD = 32'h000FFFF0;
 
   // Byte address of surface pixel (x, y). The sum is taken in 40 bits, so a row that
diff -ru a/tb/pls_top_smoke_tb.sv b/tb/pls_top_smoke_tb.sv
--- a/tb/pls_top_smoke_tb.sv
+++ b/tb/pls_top_smoke_tb.sv
@@ -584,7 +584,7 @@
     resets_done = 1'b1;
 
     // register file
-    expect_read(8'h00, 32'h504C5303, 2'b00, "ID");
+    expect_read(8'h00, 32'h504C5304, 2'b00, "ID");
     expect_read(8'h08, 32'h0000_0000, 2'b00, "STATUS after reset");
     set_desc(0, 1'b1, FMT_FLOAT32, CHAN_4, 4'd0);
     set_desc(1, 1'b1, FMT_UINT32, CHAN_2, 4'd8);
@@ -609,7 +609,7 @@
     expect_write(8'h18, 32'hFFFF_FFFF, 2'b00, "TILE_PITCH");
     expect_read(8'h18, 32'h000F_FFF0, 2'b00, "TILE_PITCH read back");
     expect_write(8'h00, 32'h1, 2'b00, "write to ID ignored");
-    expect_read(8'h00, 32'h504C5303, 2'b00, "ID after write");
+    expect_read(8'h00, 32'h504C5304, 2'b00, "ID after write");
 
     // every pixel that is read later is written first, since storage starts unknown
     for (int q = 0; q < 16; q++)
