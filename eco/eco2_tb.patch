diff -ru a/tb/pls_tb.sv b/tb/pls_tb.sv
--- a/tb/pls_tb.sv
+++ b/tb/pls_tb.sv
@@ -3904,11 +3904,8 @@
       else
         wait (l2_w_beats >= 1024 && l2_b_count == l2_aw_count || cycle > job_start_edge + 60000);
 
-      // After the register reset only the core's copy of busy is left, and it falls one
-      // clk_lite cycle before done rises, so one read in that cycle may see neither.
+      // after the register reset the first read that is not busy must show done
       tile_wait(status);
-      if (status[3:0] == 4'b0000)
-        reg_read(REG_STATUS, status);
       if (status[3:0] !== 4'b0010)
         fail($sformatf("STATUS 0x%08h after a %s that ran through a register reset, expected done", status,
                        load ? "load" : "store"));
diff -ru a/tb/pls_top_smoke_tb.sv b/tb/pls_top_smoke_tb.sv
--- a/tb/pls_top_smoke_tb.sv
+++ b/tb/pls_top_smoke_tb.sv
@@ -584,7 +584,7 @@
     resets_done = 1'b1;
 
     // register file
-    expect_read(8'h00, 32'h504C5302, 2'b00, "ID");
+    expect_read(8'h00, 32'h504C5303, 2'b00, "ID");
     expect_read(8'h08, 32'h0000_0000, 2'b00, "STATUS after reset");
     set_desc(0, 1'b1, FMT_FLOAT32, CHAN_4, 4'd0);
     set_desc(1, 1'b1, FMT_UINT32, CHAN_2, 4'd8);
@@ -609,7 +609,7 @@
     expect_write(8'h18, 32'hFFFF_FFFF, 2'b00, "TILE_PITCH");
     expect_read(8'h18, 32'h000F_FFF0, 2'b00, "TILE_PITCH read back");
     expect_write(8'h00, 32'h1, 2'b00, "write to ID ignored");
-    expect_read(8'h00, 32'h504C5302, 2'b00, "ID after write");
+    expect_read(8'h00, 32'h504C5303, 2'b00, "ID after write");
 
     // every pixel that is read later is written first, since storage starts unknown
     for (int q = 0; q < 16; q++)
