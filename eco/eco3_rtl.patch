diff -ru a/rtl/pls_lite_cross.sv b/rtl/pls_lite_cross.sv
--- a/rtl/pls_lite_cross.sv
+++ b/rtl/pls_lite_cross.sv
@@ -46,7 +46,7 @@
   // across each clk_lite edge, and a pulse in the cycle before a clk_lite edge waits in the
   // early flop until the next middle edge. done stays held until the register file has
   // taken it, so that a job that ends while the register interface is in reset reads done
-  // once it leaves reset.
+  // once it leaves reset. error is held until then too, so that it is read with done.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done_early <= 1'b0;
@@ -58,7 +58,7 @@
       done_early <= 1'b0;
       error_early <= 1'b0;
       done_held <= done_early | job_done | (done_held & ~done_seen);
-      error_held <= error_early | job_error;
+      error_held <= error_early | job_error | (error_held & ~done_seen);
       idle_held <= buf_idle;
     end else begin
       done_early <= job_done;
diff -ru a/rtl/pls_regs.sv b/rtl/pls_regs.sv
--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -61,7 +61,7 @@
   localparam logic [7:0] ADDR_TILE_BASE_HI = 8'h14;
   localparam logic [7:0] ADDR_TILE_PITCH = 8'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h504C5303;
+  localparam logic [31:0] ID_VALUE = 32'h504C5304;
 
   function automatic logic format_good(input logic [3:0] fmt, input logic [1:0] chan);
     logic packed_format;
diff -ru a/rtl/pls_top.sv b/rtl/pls_top.sv
--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -81,6 +81,14 @@
   logic              core_rst_late_n;
   logic              core_rst_n;
   logic              l2_open;
+  logic              lite_open;
+  logic              shader_ready;
+  logic              shader_rsp_valid;
+  logic              lite_awready;
+  logic              lite_wready;
+  logic              lite_arready;
+  logic              lite_rvalid;
+  logic              lite_bvalid;
   logic              done_seen;
   logic              l2_arvalid;
   logic              l2_awvalid;
@@ -187,6 +195,10 @@
   assign m_axi_awvalid = l2_awvalid & l2_open;
   assign m_axi_wvalid = l2_wvalid & l2_open;
 
+  // shader port reset entry, by the same rule as the L2 link
+  assign sh_req_ready = shader_ready & l2_open;
+  assign sh_rsp_valid = shader_rsp_valid & l2_open;
+
   // register-interface clock and reset
   pls_clock_div u_clock_div (
     .clk(clk),
@@ -203,24 +215,35 @@
     .rst_sync_n(lite_rst_n)
   );
 
+  // register link reset entry: the readies and the slave's valids are low from the cycle in
+  // which axil_rst_n falls until the register file has left reset. Scan test holds them low,
+  // so that the pin reaches only its synchronizer there, as before: the tester's path from
+  // the pin to these ports would need more hold than the 93 ps of the functional bound allow.
+  assign lite_open = axil_rst_n & lite_rst_n & ~test_mode;
+  assign s_axil_awready = lite_awready & lite_open;
+  assign s_axil_wready = lite_wready & lite_open;
+  assign s_axil_arready = lite_arready & lite_open;
+  assign s_axil_rvalid = lite_rvalid & lite_open;
+  assign s_axil_bvalid = lite_bvalid & lite_open;
+
   // register file
   pls_regs u_regs (
     .clk(clk_lite),
     .rst_n(lite_rst_n),
     .s_axil_awvalid(s_axil_awvalid),
-    .s_axil_awready(s_axil_awready),
+    .s_axil_awready(lite_awready),
     .s_axil_awaddr(s_axil_awaddr),
     .s_axil_wvalid(s_axil_wvalid),
-    .s_axil_wready(s_axil_wready),
+    .s_axil_wready(lite_wready),
     .s_axil_wdata(s_axil_wdata),
     .s_axil_wstrb(s_axil_wstrb),
-    .s_axil_bvalid(s_axil_bvalid),
+    .s_axil_bvalid(lite_bvalid),
     .s_axil_bready(s_axil_bready),
     .s_axil_bresp(s_axil_bresp),
     .s_axil_arvalid(s_axil_arvalid),
-    .s_axil_arready(s_axil_arready),
+    .s_axil_arready(lite_arready),
     .s_axil_araddr(s_axil_araddr),
-    .s_axil_rvalid(s_axil_rvalid),
+    .s_axil_rvalid(lite_rvalid),
     .s_axil_rready(s_axil_rready),
     .s_axil_rdata(s_axil_rdata),
     .s_axil_rresp(s_axil_rresp),
@@ -273,7 +296,7 @@
     .rst_n(core_rst_n),
     .scan_en(scan_en),
     .sh_req_valid(sh_req_valid),
-    .sh_req_ready(sh_req_ready),
+    .sh_req_ready(shader_ready),
     .sh_req_write(sh_req_write),
     .sh_req_quad(sh_req_quad),
     .sh_req_cov(sh_req_cov),
@@ -354,7 +377,7 @@
     .merged_fields(merged_fields),
     .merged_data(merged_data),
     .out_ready(out_ready),
-    .sh_rsp_valid(sh_rsp_valid),
+    .sh_rsp_valid(shader_rsp_valid),
     .sh_rsp_ready(sh_rsp_ready),
     .sh_rsp_quad(sh_rsp_quad),
     .sh_rsp_cov(sh_rsp_cov),
