--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -95,6 +95,8 @@
   logic              l2_wvalid;
   logic [3:0]        part_rst_n;
   logic              lite_rst_n;
+  logic              lite_early_n;
+  logic              regs_rst_n;
 
   logic [15:0][3:0]  desc_fmt;
   logic [15:0][1:0]  desc_chan;
@@ -215,6 +217,17 @@
     .rst_sync_n(lite_rst_n)
   );
 
+  // clk_lite has no edge in core reset, so after power-up the register file may meet its
+  // first edge before its own synchronizer has seen axil_rst_n. A second synchronizer on clk,
+  // which runs in core reset, resets the register file from the first clk_lite edge on.
+  pls_reset_sync u_lite_early_reset (
+    .clk(clk),
+    .rst_pin_n(axil_rst_n),
+    .rst_sync_n(lite_early_n)
+  );
+
+  assign regs_rst_n = lite_rst_n & lite_early_n;
+
   // register link reset entry: the readies and the slave's valids are low from the cycle in
   // which axil_rst_n falls until the register file has left reset. Scan test holds them low,
   // so that the pin reaches only its synchronizer there, as before: the tester's path from
@@ -229,7 +242,7 @@
   // register file
   pls_regs u_regs (
     .clk(clk_lite),
-    .rst_n(lite_rst_n),
+    .rst_n(regs_rst_n),
     .s_axil_awvalid(s_axil_awvalid),
     .s_axil_awready(lite_awready),
     .s_axil_awaddr(s_axil_awaddr),
